# ============================================================================
# stream.py : GDS from the final DEF and the cells' layouts
# ============================================================================

import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]

# The .lyt names its technology LEF relative to the DEF's folder, and a DEF
# read from elsewhere then loses every via with only a warning. The LEFs are
# given with absolute paths to avoid that.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    *(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")),
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["DEF_IN"], options)
top = layout.cell(design)

# Cells from the LEF are empty outlines, replaced by the kit's layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

vias = sum(1 for cell in output.each_cell() if cell.name.startswith("VIA"))
print(f"cells {output.cells()}, via cells {vias}, errors {errors}")
output.write(os.environ["GDS_OUT"])
sys.exit(1 if errors else 0)
