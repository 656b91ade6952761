import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts as instances.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cell and macro LEFs")
parser.add_argument("--gds", action="append", default=[], help="GDS files that hold the cells' layouts")
parser.add_argument("--allow-empty", default="", help="regular expression for cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# READ THE DEF
# The LEFs are named here with full paths, because the paths in the .lyt count from the DEF's folder,
# and a DEF streamed from elsewhere would lose its vias with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"error: the DEF has no cell {args.top}")

# CELL LAYOUTS
# The DEF reader fills each cell with its LEF abstract. Those cells are emptied and then take
# their drawn layout from the GDS files by name. Vias that the DEF uses keep their shapes.
used = set(top.called_cells())
for index in used:
    cell = layout.cell(index)
    if not cell.name.startswith("VIA"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.is_empty():
        continue
    if allowed is not None and allowed.fullmatch(cell.name):
        print(f"note: {cell.name} has no layout and stays an empty instance")
    else:
        print(f"error: {cell.name} has no layout in the GDS files")
        errors += 1

# WRITE
# Only the top cell and what it calls are written, so cells of the GDS files that the design
# does not use are left out.
save = db.SaveLayoutOptions()
save.clear_cells()
save.select_cell(top.cell_index())
layout.write(args.out, save)
print(f"wrote {args.out}: {len(list(top.called_cells()))} cells under {args.top}, {errors} without layout")
sys.exit(1 if errors else 0)
