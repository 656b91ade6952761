import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy a block's GDS with its top cell moved so that the die starts at 0 0.")
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="the DEF whose DIEAREA gives the die's corner")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DIE CORNER
with open(args.def_file) as handle:
    text = handle.read(1 << 20)
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not (units and die):
    sys.exit(f"error: no units or die area in {args.def_file}")
die_x = int(die.group(1)) / int(units.group(1))
die_y = int(die.group(2)) / int(units.group(1))

# MOVE
# Only the top cell's own shapes and placements move; the cells below keep their coordinates.
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"error: {args.gds} has no cell {args.top}")
top.transform(db.DCplxTrans(1.0, 0.0, False, -die_x, -die_y))
box = top.dbbox()
if box.left < -1e-3 or box.bottom < -1e-3:
    sys.exit(f"error: the moved top cell still reaches below 0 0: {box}")
layout.write(args.out)
print(f"{args.top}: moved by ({-die_x:.3f}, {-die_y:.3f}) um, now {box}")
