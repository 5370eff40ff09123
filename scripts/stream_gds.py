# KLayout script: stream a DEF to GDS with the cells' own layouts.
# klayout -zz -r scripts/stream_gds.py -rd design=TOP -rd layout=IN.def -rd lefs="..." -rd gds="..."
#   -rd tech=asap7.lyt -rd black_boxes="NAME ..." -rd out=OUT.gds
import os
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# absolute LEF paths, since the technology's own count from the DEF's folder
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]

merged = pya.Layout()
merged.read(layout, options)
top_index = merged.cell(design).cell_index()

# drop the LEF views of the cells and read their layouts in their place;
# vias made from the LEF stay
for cell in merged.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    merged.read(path)

result = pya.Layout()
result.dbu = merged.dbu
top = result.create_cell(design)
top.copy_tree(merged.cell(design))

errors = 0
allowed = black_boxes.split()
for cell in result.each_cell():
    if cell.is_empty():
        if cell.name in allowed:
            print(f"black box {cell.name}, no layout")
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
for cell in result.top_cells():
    if cell.name != design:
        print(f"ERROR cell {cell.name} is not under {design}")
        errors += 1

vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA"))
print(f"cells {result.cells()}, via cells {vias}, errors {errors}")
if errors:
    sys.exit(1)
result.write(out)
print(f"wrote {out}")
