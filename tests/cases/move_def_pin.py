#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: move_def_pin.py DEF BAD_DEF PIN")
source, target, pin = sys.argv[1:]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# PIN 48 NM UP
place = re.compile(rf"(^\s*- {re.escape(pin)} \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \w+ ;)", re.M | re.S)
step = round(0.048 * units)
text, count = place.subn(lambda match: f"{match.group(1)}{match.group(2)} {int(match.group(3)) + step}{match.group(4)}",
                         text, count=1)
if count != 1:
    sys.exit(f"{pin} not found")
open(target, "w").write(text)
