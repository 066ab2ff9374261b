import os
import sys

import klayout.db as db

source, folder = sys.argv[1:3]
os.makedirs(folder, exist_ok=True)


def edited(name, change):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    print(f"{name}: {change(layout, top)}")
    layout.write(os.path.join(folder, f"{name}.gds"))


# One logic gate moves by one site (54 nm) to the east.
def moved(layout, top):
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name.startswith("NAND2x1_"):
            old = instance.trans
            instance.trans = db.Trans(old.rot, old.is_mirror(), old.disp + db.Vector(216, 0))
            return f"{cell.name} at {old} moved to {instance.trans}"
    raise SystemExit("no NAND2x1 placed in the top")


# A box on the gate layer is drawn in the top cell.
def gate_shape(layout, top):
    box = db.Box(400000, 200000, 400096, 200400)
    top.shapes(layout.layer(7, 0)).insert(box)
    return f"Gate 7/0 box {box} in {top.name}"


# An M1 box is added inside a standard cell, which every placement of that cell carries.
def cell_metal(layout, top):
    cell = layout.cell("INVx1_ASAP7_75t_R")
    box = db.Box(0, 0, 72, 72)
    cell.shapes(layout.layer(19, 0)).insert(box)
    return f"M1 box {box} in {cell.name}"


# A layer that the block never had appears: V9, a via of the kit above the grid.
def new_layer(layout, top):
    box = db.Box(400000, 200000, 400288, 200288)
    top.shapes(layout.layer(95, 0)).insert(box)
    return f"V9 95/0 box {box} in {top.name}"


# An M8 box is added to the grid; it passes the default routing set and fails the metal-only
# ECO's M1 to M7.
def grid_metal(layout, top):
    box = db.Box(400000, 200000, 400960, 200960)
    top.shapes(layout.layer(80, 0)).insert(box)
    return f"M8 80/0 box {box} in {top.name}"


# The last two must pass. A box of M3 and a via moved by one track stand for the wiring that a
# metal-only ECO may change.
def signal_wire(layout, top):
    box = db.Box(400000, 200000, 400096, 200576)
    top.shapes(layout.layer(30, 0)).insert(box)
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name == "VIA_VIA23":
            old = instance.trans
            instance.trans = db.Trans(old.rot, old.is_mirror(), old.disp + db.Vector(0, 576))
            return f"M3 30/0 box {box} in {top.name}, VIA_VIA23 at {old} moved to {instance.trans}"
    raise SystemExit("no VIA_VIA23 placed in the top")


# An M8 stripe of the grid is drawn a second time over itself, which leaves its mask as it was.
def grid_twice(layout, top):
    layer = layout.layer(80, 0)
    shape = next(top.shapes(layer).each())
    top.shapes(layer).insert(shape)
    return f"M8 80/0 {shape} drawn twice in {top.name}"


edited("moved", moved)
edited("gate_shape", gate_shape)
edited("cell_metal", cell_metal)
edited("new_layer", new_layer)
edited("grid_metal", grid_metal)
edited("signal_wire", signal_wire)
edited("grid_twice", grid_twice)
