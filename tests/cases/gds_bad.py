# Places a cell that has no layout and draws a box on layer 255/0 outside the outline.
import os

import pya

layout = pya.Layout()
layout.read(os.environ["GDS_FILE"])
top = layout.top_cell()
missing = layout.create_cell("pfu_missing_cell")
missing.ghost_cell = True
top.insert(pya.CellInstArray(missing.cell_index(), pya.Trans()))
top.shapes(layout.layer(255, 0)).insert(pya.DBox(-2, -2, -1, -1))
layout.write(os.environ["BAD_GDS_FILE"])
