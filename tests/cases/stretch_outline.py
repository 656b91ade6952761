#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: stretch_outline.py PLACED_DEF BAD_DEF")
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# EAST EDGE 24 UM OUT, EAST PINS WITH IT
# A wider core leaves the aspect range and a larger die the area goal, while the pins stay on their edge.
stretch = 24 * units
die = re.compile(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
match = die.search(text)
if not match:
    sys.exit("no DIEAREA")
right = int(match.group(3))
text = die.sub(f"DIEAREA ( {match.group(1)} {match.group(2)} ) ( {right + stretch} {match.group(4)} ) ;", text, count=1)
pin = re.compile(r"(\+ LAYER \S+ \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)\s+\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) \w+ ;)")


def moved(match):
    x = int(match.group(4))
    if x + int(match.group(3)) != right:
        return match.group(0)
    return f"{match.group(1)}{x + stretch}{match.group(5)}"


text, count = pin.subn(moved, text)
open(target, "w").write(text)
