# Routed top streamed with the kit's cells, the SRAMs and the partitions' own GDS
import os
import re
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
options.lefdef_config.produce_inst_names = True
options.lefdef_config.inst_property_name = 1

layout = pya.Layout()
layout.read(os.environ["MERGE_DEF"], options)
top = layout.top_cell()

# Hardened blocks' sizes from their abstracts, and where the DEF puts each instance of them
sizes = {}
for path in os.environ["MERGE_BLOCK_LEFS"].split():
    with open(path) as lef:
        for name, width, height in re.findall(r"^MACRO (\S+)\n.*?^\s*SIZE (\S+) BY (\S+) ;", lef.read(), re.M | re.S):
            sizes[name] = (float(width), float(height))
with open(os.environ["MERGE_DEF"]) as def_file:
    text = def_file.read()
def_units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
corners = {}
for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
    if master in sizes:
        corners[name.replace("\\", "")] = (master, int(x) / def_units, int(y) / def_units)

# Each abstract cell is replaced by its layout from the GDS files
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in sources:
    layout.read(path, replace)

# The reader put the mirrored and turned partition copies off their places, though with the right
# orientation, while the SRAMs landed right. Each block instance is moved so that its outline, turned
# as placed, starts at the DEF's corner.
moved = 0
found = 0
for inst in top.each_inst():
    name = inst.property(1)
    if name is None or name.replace("\\", "") not in corners:
        continue
    found += 1
    master, x, y = corners[name.replace("\\", "")]
    width, height = sizes[master]
    outline = pya.DBox(0, 0, width, height).transformed(pya.DCplxTrans(1, inst.dcplx_trans.angle, inst.dcplx_trans.is_mirror(), 0, 0))
    shift = pya.DVector(x - outline.left, y - outline.bottom) - inst.dcplx_trans.disp
    if shift.length() > layout.dbu / 2:
        inst.transform(pya.DCplxTrans(shift))
        moved += 1
    print(name, master, "at", x, y, "moved" if shift.length() > layout.dbu / 2 else "in place")
if found != len(corners):
    sys.exit(f"{len(corners)} block instances in the DEF, {found} found in the layout")
print("block instances moved to their DEF corners:", moved)

empty = [cell.name for cell in top.each_child_cell() if layout.cell(cell).is_empty()]
if empty:
    sys.exit("cells without layout: " + " ".join(sorted(empty)[:10]))
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.delete()

# Library and cell dates written as zeros, as in the partition's GDS, so that a rebuild repeats the file
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(os.environ["MERGE_OUTPUT"], save)
print("wrote", os.environ["MERGE_OUTPUT"], "cells", layout.cells())
