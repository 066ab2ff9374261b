import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Write the spare-cell table from the floorplan and the bit-slice columns.")
parser.add_argument("def_file", help="floorplan DEF with the cut rows (1_floorplan.def)")
parser.add_argument("bitslice_report", help="report of the bit-slice stage, with the column lines (bitslice.txt)")
arguments = parser.parse_args()

# GROUPS
# ASAP7 has no 2:1 mux, so each group has two AO22, which form one with an inverter on the
# select. The tie-high cell drives nothing and stays as a constant 1 for an ECO.
GROUP = [
    ("sdfh_0", "SDFHx1"), ("sdfh_1", "SDFHx1"),
    ("tielo", "TIELOx1"), ("tiehi", "TIEHIx1"),
    ("inv_0", "INVx1"), ("inv_1", "INVx2"),
    ("buf_0", "BUFx2"), ("buf_1", "BUFx2"),
    ("nand2_0", "NAND2x1"), ("nand2_1", "NAND2x2"),
    ("nor2_0", "NOR2x1"), ("nor2_1", "NOR2x2"),
    ("aoi21_0", "AOI21x1"), ("aoi21_1", "AOI21x1"),
    ("oai21_0", "OAI21x1"), ("oai21_1", "OAI21x1"),
    ("ao22_0", "AO22x1"), ("ao22_1", "AO22x2"),
]
FLAVOUR = "_ASAP7_75t_R"

# GRID
# Five by four tiles cover the logic west of the westmost bit-slice column, and two groups stand in
# each gap between neighbouring columns, at a quarter and three quarters of the core height.
# A group fills a box of 80 sites by 3 rows from its south-west corner.
TILE_COLUMNS = 5
TILE_ROWS = 4
EAST_HEIGHTS = (0.25, 0.75)
BOX_SITES = 80
BOX_ROWS = 3
CLEARANCE = 1.0


def stop(message):
    sys.exit(f"spare table not written: {message}")


# KEEP-OUT AND CORRIDOR
frozen_file = os.path.join(os.path.dirname(os.path.abspath(__file__)), "frozen.tcl")
frozen = {}
for line in open(frozen_file):
    match = re.match(r"^set (\w+) \{([-0-9. ]+)\}\s*$", line)
    if match:
        frozen[match.group(1)] = [float(value) for value in match.group(2).split()]
for name in ("core_box", "keepout_box", "corridor_box"):
    if len(frozen.get(name, [])) != 4:
        stop(f"no box {name} in {frozen_file}")
core_y1 = frozen["core_box"][3]
keepout = frozen["keepout_box"]
corridor = frozen["corridor_box"]

# ROWS
units = None
rows = {}
site_width = None
with open(arguments.def_file) as design:
    for line in design:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["ROW"]:
            if len(words) < 12 or words[6] != "DO" or words[8:10] != ["BY", "1"] or words[10] != "STEP":
                stop(f"row not understood: {line.strip()}")
            x, y, sites, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            if site_width is None:
                site_width = step
                origin_x = x % step
            if step != site_width or x % step != origin_x:
                stop(f"row off the site grid of the first row: {line.strip()}")
            rows.setdefault(y, []).append((x, x + sites * step))
        elif words[:1] == ["COMPONENTS"]:
            break
if units is None or not rows:
    stop(f"no units or no rows in {arguments.def_file}")
row_ys = sorted(rows)
row_height = min(upper - lower for lower, upper in zip(row_ys, row_ys[1:]))

# COLUMN LINES
column_lines = []
for line in open(arguments.bitslice_report):
    match = re.match(r"^column (\d+) at x ([0-9.]+) um", line)
    if match:
        column_lines.append(round(float(match.group(2)) * units))
if len(column_lines) < 2:
    stop(f"fewer than two column lines in {arguments.bitslice_report}")
column_lines.sort()


# PLACES FOR A GROUP
def to_dbu(box):
    return [round(value * units) for value in box]


margin = round(CLEARANCE * units)
closed = [to_dbu(keepout), to_dbu([corridor[0], keepout[3], corridor[2], core_y1])]
box_width = BOX_SITES * site_width
box_height = BOX_ROWS * row_height


def fits(x, y):
    for row in range(BOX_ROWS):
        pieces = rows.get(y + row * row_height, [])
        if not any(x0 <= x and x + box_width <= x1 for x0, x1 in pieces):
            return False
    for x0, y0, x1, y1 in closed:
        if x < x1 + margin and x + box_width > x0 - margin and y < y1 + margin and y + box_height > y0 - margin:
            return False
    return True


# Box on the grid whose centre lies nearest the target, with its centre inside the window, or
# the whole box inside it where whole is set
def nearest_place(target_x, target_y, window, whole=False):
    wx0, wy0, wx1, wy1 = window
    reach = 0 if whole else box_width // 2
    best = None
    for y in row_ys:
        centre_y = y + box_height / 2
        if not wy0 <= centre_y < wy1:
            continue
        first = origin_x + -(-(wx0 - reach - origin_x) // site_width) * site_width
        for x in range(first, wx1 + reach - box_width + 1, site_width):
            distance = (x + box_width / 2 - target_x) ** 2 + (centre_y - target_y) ** 2
            if (best is None or distance < best[0]) and fits(x, y):
                best = (distance, x, y)
    return None if best is None else best[1:]


places = []
grid_x0, grid_y0, _, grid_y1 = to_dbu(frozen["core_box"])
grid_x1 = column_lines[0]
tile_width = (grid_x1 - grid_x0) / TILE_COLUMNS
tile_height = (grid_y1 - grid_y0) / TILE_ROWS
for row in range(TILE_ROWS):
    for column in range(TILE_COLUMNS):
        window = [round(grid_x0 + column * tile_width), round(grid_y0 + row * tile_height),
                  round(grid_x0 + (column + 1) * tile_width), round(grid_y0 + (row + 1) * tile_height)]
        place = nearest_place((window[0] + window[2]) / 2, (window[1] + window[3]) / 2, window)
        if place is None:
            stop(f"no room for a group in the tile from {window[0] / units} {window[1] / units} um")
        places.append(place)

for west, east in zip(column_lines, column_lines[1:]):
    for share in EAST_HEIGHTS:
        target_y = grid_y0 + share * (grid_y1 - grid_y0)
        window = [west + margin, grid_y0, east - margin, grid_y1]
        place = nearest_place((west + east) / 2, target_y, window, whole=True)
        if place is None:
            stop(f"no room for a group between the columns at {west / units} and {east / units} um")
        places.append(place)

# TABLE
print(f"# generated by flow/spare_table.py from {arguments.def_file}, {arguments.bitslice_report} and flow/frozen.tcl;"
      f" rerun: python3 flow/spare_table.py {arguments.def_file} {arguments.bitslice_report} > flow/spares.csv")
print("instance,master,group,x_um,y_um")
for index, (x, y) in enumerate(places):
    group = f"g{index:02d}"
    for name, cell in GROUP:
        print(f"spare_{group}_{name},{cell}{FLAVOUR},{group},{x / units:.3f},{y / units:.3f}")
