import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Merge a routed DEF with the layouts of its cells into one GDS.")
parser.add_argument("--tech", required=True, help="KLayout technology file")
parser.add_argument("--map", required=True, help="layer map for LEF and DEF")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[], help="cell layouts, read in order, later ones replacing earlier ones")
parser.add_argument("--allow-empty", default="", help="regular expression for cells that may have no layout")
parser.add_argument("output")
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)

# The technology's LEF and map paths would count from the DEF's folder, so
# every path is given in full.
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.map_file = os.path.abspath(args.map)
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# cell layouts over the abstracts
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.gds:
    layout.read(path, cell_options)

# every cell below the top needs a layout of its own
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        empty.append(cell.name)
renamed = [layout.cell(index).name for index in top.called_cells() if "$" in layout.cell(index).name]
if empty:
    sys.exit("cells without layout: " + " ".join(sorted(empty)))
if renamed:
    sys.exit("cells read twice under one name: " + " ".join(sorted(renamed)))

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(args.output, save)
print(f"{args.output}: top cell {top.name}, {len(top.called_cells())} cells below it")
