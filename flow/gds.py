# GDS merge of a routed level
import os
import sys

import klayout.db as db

def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
lef_files = os.environ["GDS_LEFS"].split()
gds_files = os.environ["GDS_CELLS"].split()
map_file = os.environ["GDS_MAP"]
print(f"gds: {def_file} into {out_file}", flush=True)

# Read the routed DEF with empty cells, to be filled from the GDS of the cells, SRAMs and partitions
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.produce_pin_props = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Fill the cells: each GDS overwrites the cells of its names
for gds in gds_files:
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(gds, cell_options)
    print(f"gds: read {gds}", flush=True)

# Stop on a placed cell that no GDS filled
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        empty.append(cell.name)
if empty:
    print(f"gds: no layout for {' '.join(sorted(empty)[:20])}", flush=True)
    sys.exit(1)

# Keep only the level's own tree
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(out_file)
print(f"gds: {out_file} written, top cell {top.name}", flush=True)
