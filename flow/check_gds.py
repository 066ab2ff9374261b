import os
import re
import sys

import pya

design = os.environ["DESIGN_NAME"]
gds_file = os.environ["GDS_FILE"]
lef_file = os.environ["LEF_FILE"]
layer_map_file = os.environ["LAYER_MAP_FILE"]
technology_file = os.environ["TECHNOLOGY_FILE"]
black_boxes = re.compile(os.environ["BLACK_BOXES"])
failures = []


# KLayout exits with 0 on sys.exit with a message, so every stop prints and exits with 1.
def stop(message):
    print(f"FAIL gds: {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(gds_file)

# TOP CELL AND OUTLINE
# The outline must be the abstract's SIZE with its origin at 0, 0, so that the top can place
# the GDS and the abstract on the same point.
size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", open(lef_file).read(), re.M)
if size is None:
    stop(f"no SIZE in {lef_file}")
width, height = float(size.group(1)), float(size.group(2))
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    stop(f"top cells {tops}, expected only {design}")
top = layout.top_cell()
box = top.dbbox()
if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > 1e-6:
    failures.append(f"bounding box {box}, not the abstract's 0,0;{width},{height}")

# CELL REFERENCES
# A reference to a cell without layout leaves a ghost cell. Only the SRAM macros may be one.
black_box_count = 0
for cell in layout.each_cell():
    if cell.is_ghost_cell() or cell.is_empty():
        if black_boxes.match(cell.name):
            black_box_count += 1
        else:
            failures.append(f"cell {cell.name} has no layout")
if black_box_count == 0:
    failures.append("no SRAM black box, so the macros are missing or carry layout of unknown origin")

# LAYERS
# Every layer must be in the kit's layer map or numbered by the stream map, and each of the
# nine metals must be drawn.
known = set()
for line in open(layer_map_file):
    words = line.split()
    if len(words) >= 4 and not words[0].startswith("#") and words[2].isdigit() and words[3].isdigit():
        known.add((int(words[2]), int(words[3])))
known |= {(int(layer), int(datatype))
          for layer, datatype in re.findall(r"'[\w.]+ : (\d+)/(\d+)'", open(technology_file).read())}
if len(known) < 20:
    stop(f"only {len(known)} layers read from {layer_map_file} and {technology_file}")
used = {(info.layer, info.datatype) for info in layout.layer_infos()
        if not top.bbox_per_layer(layout.layer(info)).empty()}
for layer, datatype in sorted(used - known):
    failures.append(f"layer {layer}/{datatype} is in neither the kit's layer map nor the stream map")
metals = {(layer, 0) for layer in (19, 20, 30, 40, 50, 60, 70, 80, 90)}
for layer, datatype in sorted(metals - used):
    failures.append(f"metal layer {layer}/{datatype} is empty")

print(f"gds: top {design}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, "
      f"{black_box_count} SRAM black boxes, {len(used)} layers")
for failure in failures[:20]:
    print(f"FAIL gds: {failure}")
if failures:
    print(f"gds check failed: {len(failures)}")
    sys.exit(1)
print("gds check passed")
