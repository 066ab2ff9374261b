import argparse
import csv
import re
import sys
from collections import Counter

files = ("rtl_file", "lef_file", "netlist_file", "pin_file", "frozen_file")
parser = argparse.ArgumentParser()
for name in files:
    parser.add_argument(name)
parser.add_argument("--reference", help="abstract whose outline and pins this one must keep")
arguments = parser.parse_args()
rtl_file, lef_file, netlist_file, pin_file, frozen_file = (getattr(arguments, name) for name in files)
failures = []

# FROZEN BOXES
# The settings file holds only `set name {numbers}` lines and comments.
frozen = {}
with open(frozen_file) as settings:
    for number, line in enumerate(settings, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"set (\w+) \{([^{}]*)\}", text)
        try:
            frozen[match[1]] = [float(value) for value in match[2].split()]
        except (TypeError, ValueError):
            sys.exit(f"FAIL {frozen_file} line {number} not understood: {text}")
for name, count in (("die_box", 4), ("keepout_box", 4), ("corridor_box", 4), ("corridor_pin_clearance", 1)):
    if len(frozen.get(name, [])) != count:
        sys.exit(f"FAIL {frozen_file} gives no {name} of {count} numbers")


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
# A pin or an obstruction may hold only layers and rectangles, so that no shape goes unread.
def read_abstract(path):
    abstract = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
    pin = layer = None
    in_obstruction = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if (pin and words[0] not in ("DIRECTION", "USE", "PORT", "LAYER", "RECT", "END")
                    or in_obstruction and words[0] not in ("LAYER", "RECT", "END")
                    or words[0] == "RECT" and (len(words) != 5 or layer is None)):
                sys.exit(f"FAIL {path} line {number} not understood: {line.strip()}")
            try:
                if words[0] == "SIZE":
                    abstract["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN":
                    abstract["origin"] = (float(words[1]), float(words[2]))
                elif words[0] == "RECT":
                    box = tuple(float(value) for value in words[1:5])
                    if pin:
                        pin["shapes"].append((layer, box))
                    elif in_obstruction:
                        abstract["obstructions"].append((layer, box))
            except (IndexError, ValueError):
                sys.exit(f"FAIL {path} line {number} not understood: {line.strip()}")
            if words[0] in ("PIN", "PORT", "OBS"):
                layer = None
            if words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            elif words[0] == "DIRECTION" and pin:
                pin["direction"] = words[1].lower()
            elif words[0] == "USE" and pin:
                pin["use"] = words[1]
            elif words[0] == "END" and pin and words[1:] == [pin["name"]]:
                abstract["pins"][pin["name"]] = pin
                pin = None
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "LAYER":
                layer = words[1]
    return abstract


abstract = read_abstract(lef_file)
size = abstract["size"]
obstructions = abstract["obstructions"]
lef_pins = {name: pin for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
supplies = {name: pin["use"] for name, pin in abstract["pins"].items() if pin["use"] in ("POWER", "GROUND")}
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

# OUTLINE
width, height = size
die_x0, die_y0, die_x1, die_y1 = frozen["die_box"]
if abs(width - (die_x1 - die_x0)) > 5e-4 or abs(height - (die_y1 - die_y0)) > 5e-4:
    failures.append(f"abstract: size {width} x {height} um, not the frozen {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um")


def overlaps(box, zone):
    return box[0] < zone[2] and box[2] > zone[0] and box[1] < zone[3] and box[3] > zone[1]


# KEEP-OUT AND CORRIDOR OPEN ON M1 TO M4
# Neither may hold an obstruction on M1 to M4, and no pin may stand in the corridor or nearer
# to its sides than the clearance.
for layer, box in obstructions:
    if layer in ("M1", "M2", "M3", "M4") and overlaps(box, frozen["keepout_box"]):
        failures.append(f"abstract: {layer} obstruction {box} over the keep-out")
    if layer in ("M1", "M2", "M3", "M4") and overlaps(box, frozen["corridor_box"]):
        failures.append(f"abstract: {layer} obstruction {box} in the corridor")
corridor_x0, corridor_y0, corridor_x1, corridor_y1 = frozen["corridor_box"]
clearance = frozen["corridor_pin_clearance"][0]
pin_zone = (corridor_x0 - clearance, corridor_y0, corridor_x1 + clearance, corridor_y1)
for name, pin in sorted(lef_pins.items()):
    for layer, box in pin["shapes"]:
        if overlaps(box, pin_zone):
            failures.append(f"abstract: pin {name} on {layer} in the corridor or within {clearance} um of it")
print(f"abstract: {len(obstructions)} obstruction shapes, size {width} x {height} um")

# REFERENCE ABSTRACT
# A speed grade must drop into the place of the reference: the same outline, and every pin,
# supplies included, with the same direction, use and rectangles. Obstructions may differ.
if arguments.reference:
    reference = read_abstract(arguments.reference)
    if reference["size"] is None or not reference["pins"]:
        sys.exit(f"FAIL no SIZE or no pin in {arguments.reference}")
    differences = []
    if abstract["size"] != reference["size"]:
        differences.append("size {} x {} um, reference {} x {} um".format(*abstract["size"], *reference["size"]))
    if abstract["origin"] != reference["origin"]:
        differences.append("origin {} {}, reference {} {}".format(*abstract["origin"], *reference["origin"]))
    for name in sorted(set(reference["pins"]) - set(abstract["pins"])):
        differences.append(f"pin {name} of the reference is missing")
    for name in sorted(set(abstract["pins"]) - set(reference["pins"])):
        differences.append(f"pin {name} is not in the reference")
    for name in sorted(set(abstract["pins"]) & set(reference["pins"])):
        pin, original = abstract["pins"][name], reference["pins"][name]
        for key in ("direction", "use"):
            if pin.get(key) != original.get(key):
                differences.append(f"pin {name} {key} {pin.get(key)}, reference {original.get(key)}")
        shapes, original_shapes = Counter(pin["shapes"]), Counter(original["shapes"])
        for layer, box in sorted((shapes - original_shapes).elements()):
            differences.append(f"pin {name} {layer} rectangle {box} is not in the reference")
        for layer, box in sorted((original_shapes - shapes).elements()):
            differences.append(f"pin {name} {layer} rectangle {box} of the reference is missing")
    failures.extend(f"reference: {difference}" for difference in differences)
    signal_count = sum(pin["use"] not in ("POWER", "GROUND") for pin in reference["pins"].values())
    print(f"reference: {signal_count} signal and {len(reference['pins']) - signal_count} supply pins "
          f"of {arguments.reference}, {len(differences)} difference{'s' * (len(differences) != 1)}")

# Every failure is listed, so that no difference from the reference goes unseen.
for failure in failures:
    print("FAIL", failure)
if failures:
    sys.exit(f"abstract check failed: {len(failures)}")
print("abstract check passed")
