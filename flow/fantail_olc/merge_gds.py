# Routed top streamed with the kit's cells, the SRAMs and the partitions' own GDS
import os
import sys

import pya

lefs = os.environ["MERGE_LEFS"].split()
sources = os.environ["MERGE_GDS"].split()
missing = [path for path in lefs + sources if not os.path.exists(path)]
if missing:
    sys.exit("missing input: " + " ".join(missing))

technology = pya.Technology.create_technology("merge")
technology.load(os.environ["MERGE_LYT"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = os.environ["MERGE_MAP"]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["MERGE_DEF"], options)
top = layout.top_cell()

# Each abstract cell is replaced by its layout from the GDS files
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in sources:
    layout.read(path, replace)

empty = [cell.name for cell in top.each_child_cell() if layout.cell(cell).is_empty()]
if empty:
    sys.exit("cells without layout: " + " ".join(sorted(empty)[:10]))
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.delete()
layout.write(os.environ["MERGE_OUTPUT"])
print("wrote", os.environ["MERGE_OUTPUT"], "cells", layout.cells())
