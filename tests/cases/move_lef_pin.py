#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: move_lef_pin.py LEF BAD_LEF PIN")
source, target, pin = sys.argv[1:]
text = open(source).read()

# FIRST RECT OF THE PIN 48 NM UP
block = re.compile(rf"(^\s*PIN {re.escape(pin)}\s*$.*?^\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)", re.M | re.S)


def moved(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
    return f"{match.group(1)}{x1:g} {y1 + 0.048:.3f} {x2:g} {y2 + 0.048:.3f}"


text, count = block.subn(moved, text, count=1)
if count != 1:
    sys.exit(f"{pin} not found")
open(target, "w").write(text)
