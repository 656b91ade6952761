#!/usr/bin/env python3
import sys

if len(sys.argv) != 3:
    sys.exit("usage: truncate_view.py VIEW BAD_VIEW")
lines = open(sys.argv[1]).readlines()
if len(lines) < 2:
    sys.exit(f"{sys.argv[1]}: too short to cut")

# FIRST HALF OF THE LINES
open(sys.argv[2], "w").writelines(lines[:len(lines) // 2])
