# GDS of a routed level

import os
import re
import sys

import pya

# Settings come from klayout's -rd options
technology_file = lyt
def_file = def_in
# The reader takes relative LEF paths from the DEF's folder
lef_files = [os.path.abspath(lef) for lef in lefs.split()]
gds_files = gds_in.split()
top_name = top
allow_empty = allow_empty_cells

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
# Read only the LEF named here, not every LEF beside the DEF
config.read_lef_with_def = False
config.map_file = technology.eff_path(config.map_file)
# Leave the macros and cells as empty cells, to be filled from their GDS
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file}")

# Read the views, the partition's before the kit's, keeping the first copy of every cell
for gds in gds_files:
    gds_options = pya.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(gds, gds_options)
    print(f"gds: merged {gds}")

top_cell = layout.cell(top_name)
if top_cell is None:
    sys.exit(f"gds: no top cell {top_name}")

# Fail on a cell that no GDS has filled
empty = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not re.fullmatch(allow_empty, cell.name) and not cell.name.startswith("VIA_"):
        empty.append(cell.name)
if empty:
    sys.exit("gds: cells without layout: " + " ".join(sorted(empty)[:20]))

# Drop the cells that the top does not use
for index in list(layout.top_cells()):
    if index.cell_index() != top_cell.cell_index():
        index.prune_cell()

# Leave the time stamps out, so that the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"gds: wrote {out}")
