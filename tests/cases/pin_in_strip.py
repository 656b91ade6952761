#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: pin_in_strip.py PLACED_DEF BAD_DEF")
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# CAP_VALID ONE MICRON ABOVE THE DIE'S BOTTOM EDGE
pin = re.compile(r"(- cap_valid \+ NET cap_valid .*?\+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \) \w+ ;)", re.S)
text, count = pin.subn(lambda match: f"{match.group(1)}{match.group(2)} {units}{match.group(4)}", text)
if count != 1:
    sys.exit("cap_valid not found")
open(target, "w").write(text)
