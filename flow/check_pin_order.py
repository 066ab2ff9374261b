import csv
import sys

lef_file, pin_file = sys.argv[1:3]
failures = []


def stop(message):
    print(f"FAIL pin order: {message}")
    sys.exit(1)


# SIGNAL PINS OF THE ABSTRACT
lef_pins = {}
size = None
pin = layer = None
with open(lef_file) as lef:
    for line in lef:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
        elif words[0] == "USE" and pin:
            pin["use"] = words[1]
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "END" and pin and words[1:] == [pin["name"]]:
            if pin["use"] not in ("POWER", "GROUND"):
                lef_pins[pin["name"]] = pin["shapes"]
            pin = None
if size is None or not lef_pins:
    stop(f"no SIZE or no signal pin in {lef_file}")
width, height = size

# ROWS AGAINST THE PINS
with open(pin_file) as table:
    reader = csv.DictReader(table)
    if reader.fieldnames != ["pin", "edge", "layer", "x", "y"]:
        stop(f"header {reader.fieldnames}, expected pin,edge,layer,x,y")
    rows = list(reader)
names = [row["pin"] for row in rows]
doubled = sorted({name for name in names if names.count(name) > 1})
if doubled:
    failures.append(f"{len(doubled)} pins listed twice, such as {', '.join(doubled[:4])}")
for kind, found in (("missing", sorted(set(lef_pins) - set(names))), ("not in the abstract", sorted(set(names) - set(lef_pins)))):
    if found:
        failures.append(f"{len(found)} pins {kind}, such as {', '.join(found[:4])}")

# The shape under each row must touch the die edge that the row names.
touches = {"north": lambda box: box[3] == height, "east": lambda box: box[2] == width,
           "south": lambda box: box[1] == 0, "west": lambda box: box[0] == 0}
for row in rows:
    x, y = float(row["x"]), float(row["y"])
    shapes = [box for layer, box in lef_pins.get(row["pin"], []) if layer == row["layer"]
              and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
    if not shapes:
        failures.append(f"{row['pin']} at {x} {y} on {row['layer']} is not on its pin")
    elif row["edge"] not in touches or not any(touches[row["edge"]](box) for box in shapes):
        failures.append(f"{row['pin']} is listed on the {row['edge']} edge, but its pin does not touch it")

# ORDER
# Edges follow clockwise from the north, each in ascending coordinate along the edge.
edges = ["north", "east", "south", "west"]
ranks = [edges.index(row["edge"]) for row in rows if row["edge"] in edges]
if ranks != sorted(ranks):
    failures.append("the edges are not listed clockwise from the north")
for edge in edges:
    axis = "x" if edge in ("north", "south") else "y"
    positions = [float(row[axis]) for row in rows if row["edge"] == edge]
    if any(second <= first for first, second in zip(positions, positions[1:])):
        failures.append(f"the {edge} edge is not in ascending {axis}")

# The rasterizer port runs in bit order from the south, then its valid and ready.
east = [row["pin"] for row in rows if row["edge"] == "east"]
expected = [f"rs_data[{index}]" for index in range(544)] + ["rs_valid", "rs_ready"]
if east != expected:
    first = next((index for index, (found, wanted) in enumerate(zip(east, expected)) if found != wanted),
                 min(len(east), len(expected)))
    failures.append(f"the east edge departs from rs_data[0] to rs_data[543], rs_valid, rs_ready "
                    f"at position {first} ({', '.join(east[first:first + 2])})")

counts = ", ".join(f"{edge} {sum(row['edge'] == edge for row in rows)}" for edge in edges)
print(f"pin order: {len(rows)} rows for {len(lef_pins)} signal pins of the abstract ({counts})")
for failure in failures[:20]:
    print(f"FAIL pin order: {failure}")
if failures:
    print(f"pin order check failed: {len(failures)}")
    sys.exit(1)
print("pin order check passed")
