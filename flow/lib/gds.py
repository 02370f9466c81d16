import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", default="fakeram.*")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LAYOUT FROM THE DEF
# Cells come in as empty ghosts and take their drawn layouts from the GDS files below.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# DRAWN CELLS
# A cell read from a GDS file takes the place of the ghost of its name.
read_options = db.LoadLayoutOptions()
read_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.gds:
    layout.read(path, read_options)

empty = re.compile(args.empty)
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell():
        if empty.fullmatch(cell.name):
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
if missing:
    sys.exit("cells without a layout: " + " ".join(sorted(missing)))

# The file carries no dates, so that a layout built again gives the same bytes: sign-off pairs a
# block's GDS with the run that checked it by content, and a partition streamed again with new
# dates left the top's sign-off without the partition's power (0 W, r12).
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print(f"{args.out}: {top.name} with {len(list(top.each_child_cell()))} cell kinds from {len(args.gds)} files")
