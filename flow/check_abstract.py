import csv
import re
import sys

rtl_file, lef_file, netlist_file, pin_file = sys.argv[1:5]
failures = []


def bits(direction, msb, lsb, name):
    if msb is None:
        return {name: direction}
    low, high = sorted((int(msb), int(lsb)))
    return {f"{name}[{index}]": direction for index in range(low, high + 1)}


# PORTS OF THE RTL TOP
rtl_ports = {}
header = open(rtl_file).read().split(");", 1)[0]
for match in re.finditer(r"^\s*(input|output)\s+logic\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)", header, re.M):
    rtl_ports.update(bits(*match.groups()))
if not rtl_ports:
    sys.exit(f"FAIL no ports found in {rtl_file}")

# NETLIST PORTS
netlist_ports = {}
with open(netlist_file) as netlist:
    for line in netlist:
        match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", line)
        if match:
            netlist_ports.update(bits(*match.groups()))
        elif line.startswith("endmodule"):
            break

# ABSTRACT PINS AND OBSTRUCTIONS
lef_pins = {}
supplies = {}
obstructions = []
size = None
pin = layer = None
in_obstruction = False
with open(lef_file) as lef:
    for line in lef:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "shapes": []}
        elif words[0] == "DIRECTION" and pin:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and pin:
            pin["use"] = words[1]
        elif words[0] == "END" and pin and words[1:] == [pin["name"]]:
            if pin["use"] in ("POWER", "GROUND"):
                supplies[pin["name"]] = pin["use"]
            else:
                lef_pins[pin["name"]] = pin
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if pin:
                pin["shapes"].append((layer, box))
            elif in_obstruction:
                obstructions.append((layer, box))
if size is None or not lef_pins:
    sys.exit(f"FAIL no SIZE or no signal pin in {lef_file}")


def compare(label, found):
    missing = sorted(set(rtl_ports) - set(found))
    extra = sorted(set(found) - set(rtl_ports))
    turned = sorted(name for name in set(rtl_ports) & set(found) if rtl_ports[name] != found[name])
    for kind, names in (("missing", missing), ("extra", extra), ("wrong direction", turned)):
        if names:
            failures.append(f"{label}: {len(names)} {kind}, such as {', '.join(names[:4])}")
    print(f"{label}: {len(found)} ports against {len(rtl_ports)} in the RTL")


compare("abstract", {name: pin.get("direction") for name, pin in lef_pins.items()})
compare("netlist", netlist_ports)
if supplies != {"VDD": "POWER", "VSS": "GROUND"}:
    failures.append(f"abstract: supply pins {supplies}, expected VDD and VSS")

# PIN ORDER AGAINST THE ABSTRACT
rows = list(csv.DictReader(open(pin_file)))
if [row["pin"] for row in rows if row["pin"] not in lef_pins] or len(rows) != len(lef_pins):
    failures.append(f"pin order: {len(rows)} rows for {len(lef_pins)} pins of the abstract")
for row in rows:
    x, y = float(row["x"]), float(row["y"])
    shapes = lef_pins.get(row["pin"], {"shapes": []})["shapes"]
    if not any(layer == row["layer"] and box[0] <= x <= box[2] and box[1] <= y <= box[3] for layer, box in shapes):
        failures.append(f"pin order: {row['pin']} at {x} {y} on {row['layer']} is not on its pin in the abstract")

# Edges as the integration notes give them, with the rasterizer port in bit order from the south
edges = {"north": ("m_axi_", "tc_"), "east": ("rs_",)}
for row in rows:
    edge = next((name for name, prefixes in edges.items() if row["pin"].startswith(prefixes)), "west")
    if row["edge"] != edge:
        failures.append(f"pin order: {row['pin']} is on the {row['edge']} edge, not the {edge}")
east = [row["pin"] for row in rows if row["edge"] == "east"]
if east != [f"rs_data[{index}]" for index in range(544)] + ["rs_valid", "rs_ready"]:
    failures.append("pin order: the east edge is not rs_data[0] to rs_data[543], rs_valid, rs_ready from the south")

# KEEP-OUT OPEN ON M1 TO M4
# The square is one fifth of the height wide, centred 40% from the west and 55% from the south.
# The layout snaps it to rows and sites, so a micron is left at each side.
width, height = size
half = height / 10 - 1.0
centre_x, centre_y = 0.4 * width, 0.55 * height
for layer, box in obstructions:
    if layer in ("M1", "M2", "M3", "M4") and box[0] < centre_x + half and box[2] > centre_x - half \
            and box[1] < centre_y + half and box[3] > centre_y - half:
        failures.append(f"abstract: {layer} obstruction {box} over the keep-out")

# CORRIDOR OPEN ON M1 TO M4
# The frozen corridor runs from the top of the keep-out to the north edge. Neither an M1 to M4
# obstruction nor a pin of the block may stand in it.
die = (215.568, 135.54)
corridor = (79.542, 88.02, 83.646, 135.54)
if size != die:
    failures.append(f"abstract: size {width} x {height} um, not the frozen {die[0]} x {die[1]} um")


def in_corridor(box):
    return box[0] < corridor[2] and box[2] > corridor[0] and box[1] < corridor[3] and box[3] > corridor[1]


for layer, box in obstructions:
    if layer in ("M1", "M2", "M3", "M4") and in_corridor(box):
        failures.append(f"abstract: {layer} obstruction {box} in the corridor")
for name, pin in sorted(lef_pins.items()):
    for layer, box in pin["shapes"]:
        if in_corridor(box):
            failures.append(f"abstract: pin {name} on {layer} in the corridor")
print(f"abstract: {len(obstructions)} obstruction shapes, size {width} x {height} um")

for failure in failures[:20]:
    print("FAIL", failure)
if failures:
    sys.exit(f"abstract check failed: {len(failures)}")
print("abstract check passed")
