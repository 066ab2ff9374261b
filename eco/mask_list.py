import argparse
import re
import sys
import time
from collections import Counter

import klayout.db as db

parser = argparse.ArgumentParser(description="List the masks that differ between two GDS files of one block.")
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("--top", help="top cell, by default the only top cell of each file")
parser.add_argument("--layer-map", required=True, help="the kit's layer map (name, purpose, layer, datatype)")
parser.add_argument("--technology", help="KLayout .lyt whose layer names complete the layer map")
parser.add_argument("--allow", default="M1-M9,V0-V8",
                    help="layers that may change in the top cell, as names of the layer map (ranges such as M1-M7)")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=30.0, help="tile size of the XOR in um")
arguments = parser.parse_args()
started = time.time()


# KLayout can raise on a broken file; every stop prints and exits with 2.
def stop(message):
    print(f"FAIL mask list: {message}")
    sys.exit(2)


# LAYER NAMES
# The kit's layer map names layer and purpose; drawing layers keep the bare name.
names = {}
try:
    for line in open(arguments.layer_map):
        words = line.split()
        if len(words) >= 4 and not words[0].startswith("#") and words[2].isdigit() and words[3].isdigit():
            key = (int(words[2]), int(words[3]))
            names.setdefault(key, words[0] if words[1] == "drawing" else f"{words[0]}.{words[1]}")
    if arguments.technology:
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(arguments.technology).read()):
            names.setdefault((int(layer), int(datatype)), name)
except OSError as error:
    stop(f"cannot read a layer map: {error}")
if len(names) < 20:
    stop(f"only {len(names)} layers named by {arguments.layer_map}")


def layer_name(key):
    return names.get(key, f"{key[0]}/{key[1]}")


# Layers that may change
allowed = set()
for word in arguments.allow.split(","):
    word = word.strip()
    match = re.fullmatch(r"([A-Za-z]+)(\d+)-\1?(\d+)", word)
    wanted = [f"{match.group(1)}{index}" for index in range(int(match.group(2)), int(match.group(3)) + 1)] \
        if match else [word]
    for name in wanted:
        keys = [key for key, known in names.items() if known == name]
        if not keys:
            stop(f"--allow names {name}, which the layer map does not have")
        allowed.update(keys)

# READ
layouts = []
tops = []
for path in (arguments.old, arguments.new):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        stop(f"cannot read {path}: {error}")
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            stop(f"{path} has no cell {arguments.top}")
    else:
        top_cells = layout.top_cells()
        if len(top_cells) != 1:
            stop(f"{path} has top cells {[cell.name for cell in top_cells]}; name one with --top")
        top = top_cells[0]
    layouts.append(layout)
    tops.append(top)
old, new = layouts
old_top, new_top = tops
if old_top.name != new_top.name:
    stop(f"top cells {old_top.name} and {new_top.name}")
if old.dbu != new.dbu:
    stop(f"database units {old.dbu} and {new.dbu} um")
failures = []


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


old_layers, new_layers = layer_keys(old), layer_keys(new)


# CELL CONTENT
# Shapes are compared by geometry and text; properties, which carry the net names of the router's
# wires, are left out because they are not drawn on any mask.
def shape_key(shape):
    if shape.is_box():
        return "box " + shape.box.to_s()
    if shape.is_path():
        return "path " + shape.path.to_s()
    if shape.is_text():
        text = shape.text
        return f"text {text.to_s()} size {text.size} font {text.font} {text.halign} {text.valign}"
    if shape.is_polygon() or shape.is_simple_polygon():
        return "polygon " + shape.polygon.to_s()
    if shape.is_edge():
        return "edge " + shape.edge.to_s()
    return "other " + shape.to_s()


def instance_key(layout, instance):
    array = instance.cell_inst
    key = f"{layout.cell(instance.cell_index).name} {array.trans.to_s() if not array.is_complex() else array.cplx_trans.to_s()}"
    if array.is_regular_array():
        key += f" array {array.a.to_s()} {array.b.to_s()} {array.na} {array.nb}"
    return key


def content(layout, layers, cell):
    shapes = {}
    for key, index in layers.items():
        keys = sorted(shape_key(shape) for shape in cell.shapes(index).each())
        if keys:
            shapes[key] = keys
    instances = sorted(instance_key(layout, instance) for instance in cell.each_inst())
    return shapes, instances, cell.is_ghost_cell()


# A cell that holds only shapes on the allowed layers, and no instance, is a via of the router.
# Its instances in the top are wiring and are judged by the XOR, so the router may add or drop
# via definitions.
def is_via(layers, cell):
    if cell.child_cells() > 0 or cell.is_empty():
        return False
    return all(key in allowed for key, index in layers.items() if not cell.shapes(index).is_empty())


def cells_of(layout, top):
    return {cell.name: cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}


old_cells, new_cells = cells_of(old, old_top), cells_of(new, new_top)
old_vias = {name for name, cell in old_cells.items() if is_via(old_layers, cell)}
new_vias = {name for name, cell in new_cells.items() if is_via(new_layers, cell)}
cell_faults = []
for name in sorted(set(old_cells) | set(new_cells)):
    if name not in new_cells:
        if name not in old_vias:
            cell_faults.append(f"cell {name} is only in the old file")
        continue
    if name not in old_cells:
        if name not in new_vias:
            cell_faults.append(f"cell {name} is only in the new file and is not a via")
        continue
    if (name in old_vias) != (name in new_vias):
        cell_faults.append(f"cell {name} is a via in one file only")
        continue
    old_content = content(old, old_layers, old_cells[name])
    new_content = content(new, new_layers, new_cells[name])
    if old_content != new_content:
        if name in old_vias:
            print(f"note: via {name} differs; its instances are compared by the XOR")
            continue
        changed = sorted(layer_name(key) for key in set(old_content[0]) | set(new_content[0])
                         if old_content[0].get(key) != new_content[0].get(key))
        detail = ", ".join(changed) if changed else "instances or ghost flag"
        cell_faults.append(f"cell {name} differs on {detail}")
failures += cell_faults


# PLACEMENTS IN THE TOP
# Every instance of a cell that is not a via must be at exactly the same place and orientation.
def placements(layout, top, vias):
    placed = Counter()
    wiring = 0
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name in vias:
            wiring += instance.size()
        else:
            placed[instance_key(layout, instance)] += 1
    return placed, wiring


old_placed, old_wiring = placements(old, old_top, old_vias)
new_placed, new_wiring = placements(new, new_top, new_vias)
only_old = old_placed - new_placed
only_new = new_placed - old_placed
for key in list(only_old)[:10]:
    failures.append(f"placement only in the old file: {key}")
for key in list(only_new)[:10]:
    failures.append(f"placement only in the new file: {key}")
if len(only_old) + len(only_new) > 20:
    failures.append(f"{sum(only_old.values())} old and {sum(only_new.values())} new placements differ in all")


# FLAT SHAPE AND TEXT COUNTS
# Each cell's shapes are counted once and multiplied by its number of flat placements, which
# finds a shape drawn twice where the XOR cannot.
def flat_counts(layout, layers, top):
    multiplier = {top.cell_index(): 1}
    for cell_index in top.called_cells():
        multiplier.setdefault(cell_index, 0)
    order = [top.cell_index()] + [index for index in layout.each_cell_top_down() if index in multiplier and index != top.cell_index()]
    for cell_index in order:
        for instance in layout.cell(cell_index).each_inst():
            multiplier[instance.cell_index] += multiplier[cell_index] * instance.size()
    shapes, texts = Counter(), Counter()
    for key, index in layers.items():
        for cell_index, count in multiplier.items():
            cell_shapes = layout.cell(cell_index).shapes(index)
            if cell_shapes.is_empty() or count == 0:
                continue
            text_count = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
            shapes[key] += count * (cell_shapes.size() - text_count)
            texts[key] += count * text_count
    return shapes, texts


old_shapes, old_texts = flat_counts(old, old_layers, old_top)
new_shapes, new_texts = flat_counts(new, new_layers, new_top)


def flat_texts(layout, top, index):
    iterator = db.RecursiveShapeIterator(layout, top, index)
    iterator.shape_flags = db.Shapes.STexts
    found = []
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.append(text.to_s())
        iterator.next()
    return Counter(found)


# XOR BY LAYER
# A layer whose XOR is empty has the same mask even where its shapes are cut differently; such
# a layer is listed as reshaped and does not fail.
def xor(key):
    processor = db.TilingProcessor()
    processor.threads = arguments.threads
    processor.dbu = old.dbu
    processor.tile_size(arguments.tile, arguments.tile)
    empty = db.Region()
    for name, layout, layers, top in (("a", old, old_layers, old_top), ("b", new, new_layers, new_top)):
        if key in layers:
            processor.input(name, db.RecursiveShapeIterator(layout, top, layers[key]))
        else:
            processor.input(name, empty)
    result = db.Region()
    processor.output("o", result)
    processor.queue("_output(o, a ^ b)")
    processor.execute(f"XOR {layer_name(key)}")
    result.merge()
    return result


rows = []
changed_masks = []
for key in sorted(set(old_layers) | set(new_layers)):
    old_count, new_count = old_shapes[key], new_shapes[key]
    old_text_count, new_text_count = old_texts[key], new_texts[key]
    old_used = old_count + old_text_count > 0
    new_used = new_count + new_text_count > 0
    if not old_used and not new_used:
        continue
    difference = xor(key)
    area = difference.area() * old.dbu * old.dbu
    text_change = 0
    if old_text_count or new_text_count:
        old_found = flat_texts(old, old_top, old_layers[key]) if key in old_layers else Counter()
        new_found = flat_texts(new, new_top, new_layers[key]) if key in new_layers else Counter()
        text_change = sum(((old_found - new_found) + (new_found - old_found)).values())
    if old_used != new_used:
        status = "appears" if new_used else "disappears"
    elif not difference.is_empty() or text_change:
        status = "differs"
    elif old_count != new_count:
        status = "reshaped"
    else:
        status = "same"
    kind = "routing" if key in allowed else "frozen"
    rows.append((layer_name(key), f"{key[0]}/{key[1]}", kind, status, area, difference.count(),
                 old_count, new_count, old_text_count, new_text_count, text_change))
    if status in ("differs", "appears", "disappears"):
        changed_masks.append(layer_name(key))
    if status in ("appears", "disappears"):
        failures.append(f"layer {layer_name(key)} {key[0]}/{key[1]} {status}")
    elif status == "differs" and kind == "frozen":
        failures.append(f"frozen layer {layer_name(key)} {key[0]}/{key[1]} differs: XOR {area:.6f} um2 in "
                        f"{difference.count()} polygons, shapes {old_count} -> {new_count}, texts changed {text_change}")

# REPORT
print(f"mask list: {arguments.old} -> {arguments.new}, top {old_top.name}")
print(f"{'layer':<12} {'gds':>7}  {'class':<7} {'status':<10} {'xor um2':>12} {'xor polys':>9} "
      f"{'shapes old':>10} {'shapes new':>10} {'texts old':>9} {'texts new':>9} {'texts moved':>11}")
for row in sorted(rows, key=lambda row: (row[3] == "same", row[0])):
    print(f"{row[0]:<12} {row[1]:>7}  {row[2]:<7} {row[3]:<10} {row[4]:>12.6f} {row[5]:>9} "
          f"{row[6]:>10} {row[7]:>10} {row[8]:>9} {row[9]:>9} {row[10]:>11}")
print(f"cells other than the top: {len(old_cells)} old, {len(new_cells)} new, of which vias {len(old_vias)} old, "
      f"{len(new_vias)} new; {len(cell_faults)} differ")
print(f"placements in the top: {sum(old_placed.values())} old, {sum(new_placed.values())} new, "
      f"{sum(only_old.values()) + sum(only_new.values())} differ; via instances {old_wiring} old, {new_wiring} new")
print(f"changed masks: {', '.join(changed_masks) if changed_masks else 'none'}")
print(f"time {time.time() - started:.1f} s")
for failure in failures[:40]:
    print(f"FAIL mask list: {failure}")
if failures:
    print(f"mask list failed: {len(failures)}")
    sys.exit(1)
print("mask list passed")
