import os
import re
import sys

import pya

# INPUTS
platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN_NAME"]
def_file = os.environ["DEF_FILE"]
gds_file = os.environ["GDS_FILE"]
lef_files = os.environ["LEF_FILES"].split()
cell_gds_files = os.environ["CELL_GDS_FILES"].split()
black_boxes = re.compile(os.environ["BLACK_BOXES"])

# DEF WITH THE PLATFORM'S LAYER MAP
# The technology file maps layers, pins (datatype 251) and labels; its LEF paths are relative
# to the flow's folder, so the LEFs are given here in full.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

# The platform's layer setup also streams placement blockages, and the keep-out's would land on
# a layer that the kit does not have.
options.lefdef_config.produce_placement_blockages = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELLS FROM THE KIT
# Cells made from their LEF are emptied and filled again from the kit's GDS. Vias stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds_files:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# EMPTY AND ORPHAN CELLS
# The SRAM macros ship without layout, so they stay empty black boxes; any other empty cell
# means a missing GDS.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not black_boxes.match(cell.name):
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed in {design}")
        errors += 1

merged.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in merged.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
