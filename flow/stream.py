# ============================================================================
# stream.py : GDS from the final DEF and the cells' layouts
# ============================================================================

import fnmatch
import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]
macro_lefs = os.environ.get("MACRO_LEF", "").split()
macro_gds = dict(item.split("=", 1) for item in os.environ.get("MACRO_GDS", "").split())
black_boxes = os.environ.get("BLACK_BOXES", "").split()

# The .lyt names its technology LEF relative to the DEF's folder, and a DEF
# read from elsewhere then loses every via with only a warning. The LEFs are
# given with absolute paths to avoid that.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    *(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")),
    *(os.path.abspath(path) for path in macro_lefs),
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["DEF_IN"], options)
top = layout.cell(design)

# Cells from the LEF are empty outlines, replaced by the kit's layouts and
# the hardened blocks' own GDS. A black box keeps its empty cell, which the
# sign-off merge fills from its own view.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

# A block's GDS holds its own copies of the kit cells and vias. It is read
# into a layout of its own and copied in under new cell names where a name
# is taken, so that no cell of the top takes shapes from the block.
for name, path in macro_gds.items():
    target = layout.cell(name)
    if target is None:
        sys.exit(f"error: no cell {name} in {os.environ['DEF_IN']}")
    block = pya.Layout()
    block.read(path)
    source = block.cell(name)
    if source is None:
        sys.exit(f"error: no cell {name} in {path}")
    target.copy_tree(source)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

errors = 0
for cell in output.each_cell():
    black_box = any(fnmatch.fnmatch(cell.name, pattern) for pattern in black_boxes)
    if cell.is_empty() and not black_box:
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

vias = sum(1 for cell in output.each_cell() if cell.name.startswith("VIA"))
empty = sorted(cell.name for cell in output.each_cell() if cell.is_empty())
print(f"cells {output.cells()}, via cells {vias}, black boxes {' '.join(empty) or 'none'}, errors {errors}")
output.write(os.environ["GDS_OUT"])
sys.exit(1 if errors else 0)
