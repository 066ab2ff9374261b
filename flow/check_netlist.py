import re
import sys
from collections import defaultdict

rtl_file, netlist_file = sys.argv[1:3]
lef_files = sys.argv[3:]
failures = []


def stop(message):
    print(f"FAIL netlist: {message}")
    sys.exit(1)


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


# MASTERS OF THE KIT AND THE MACROS
# {master: {pin base name: (direction, bit count)}}, power and ground pins left out
masters = {}
master = pin = None
for path in lef_files:
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = masters.setdefault(words[1], {})
        elif words[0] == "PIN" and master is not None:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
        elif words[0] == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin:
            pin["use"] = words[1]
        elif words[0] == "END" and pin and words[1:] == [pin["name"]]:
            if pin["use"] not in ("POWER", "GROUND"):
                base = pin["name"].split("[")[0]
                direction, count = master.get(base, (pin["direction"], 0))
                master[base] = (direction, count + 1)
            pin = None
        elif words[0] == "END" and master is not None and not pin and len(words) == 2 and words[1] in masters:
            master = None
if not masters:
    stop(f"no MACRO in {' '.join(lef_files)}")

# PORTS OF THE RTL TOP
rtl_ports = {}
header = open(rtl_file).read().split(");", 1)[0]
for match in re.finditer(r"^\s*(input|output)\s+logic\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)", header, re.M):
    for bit in bits(match.group(4), match.group(2), match.group(3)):
        rtl_ports[bit] = match.group(1)
if not rtl_ports:
    stop(f"no ports found in {rtl_file}")

# STATEMENTS OF THE NETLIST
# Every statement must be a module header, a declaration or a cell instance; anything else,
# an assign included, stops the check, because its connections would go uncounted.
token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|[.(){},]|\S")
ports = {}
drivers = defaultdict(int)
loads = defaultdict(int)
instances = 0
used_masters = set()
unconnected = []
unknown = defaultdict(int)
text = re.sub(r"//[^\n]*", "", open(netlist_file).read())
for statement in text.split(";"):
    statement = statement.strip()
    if not statement or statement == "endmodule":
        continue
    declaration = re.match(r"(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)$", statement)
    if statement.startswith("module "):
        continue
    if declaration:
        if declaration.group(1) != "wire":
            for bit in bits(declaration.group(4), declaration.group(2), declaration.group(3)):
                ports[bit] = declaration.group(1)
        continue
    instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
    if not instance:
        stop(f"unparsed statement: {statement[:80]}")
    master_name, instance_name, body = instance.groups()
    instances += 1
    used_masters.add(master_name)
    if master_name not in masters:
        unknown[master_name] += 1
        continue
    connected = {}
    tokens = token_pattern.findall(body)
    position = 0
    while position < len(tokens):
        if tokens[position] != ".":
            stop(f"{instance_name}: unexpected '{tokens[position]}' in its connections")
        pin_name = tokens[position + 1]
        depth = 0
        nets = []
        position += 2
        while True:
            token = tokens[position]
            position += 1
            if token in "({":
                depth += 1
            elif token in ")}":
                depth -= 1
                if depth == 0:
                    break
            elif token != ",":
                nets.append(re.sub(r"\s+", "", token).lstrip("\\"))
        if position < len(tokens) and tokens[position] == ",":
            position += 1
        connected[pin_name] = nets
    for pin_name, (direction, count) in masters[master_name].items():
        nets = connected.get(pin_name, [])
        if direction == "INPUT" and len(nets) != count:
            unconnected.append(f"{instance_name}/{pin_name}")
        for net in nets:
            if direction == "INPUT":
                loads[net] += 1
            elif direction in ("OUTPUT", "INOUT"):
                drivers[net] += 1
    for pin_name in connected:
        if pin_name not in masters[master_name]:
            failures.append(f"{instance_name}: {master_name} has no pin {pin_name}")
if instances == 0:
    stop(f"no cell instance in {netlist_file}")

# PORTS AGAINST THE RTL
for kind, names in (("missing", sorted(set(rtl_ports) - set(ports))),
                    ("extra", sorted(set(ports) - set(rtl_ports))),
                    ("wrong direction", sorted(name for name in set(rtl_ports) & set(ports)
                                               if rtl_ports[name] != ports[name]))):
    if names:
        failures.append(f"{len(names)} ports {kind}, such as {', '.join(names[:4])}")

# MASTERS AND CONNECTIONS
for name, count in sorted(unknown.items()):
    failures.append(f"{count} instances of {name}, which is neither a cell of the kit nor a macro")
if unconnected:
    failures.append(f"{len(unconnected)} unconnected inputs, such as {', '.join(unconnected[:4])}")
for port, direction in ports.items():
    if direction == "input":
        drivers[port] += 1
    else:
        loads[port] += 1
undriven = sorted(net for net in loads if drivers[net] == 0)
if undriven:
    failures.append(f"{len(undriven)} nets with loads and no driver, such as {', '.join(undriven[:4])}")
shorted = sorted(net for net in drivers if drivers[net] > 1)
if shorted:
    failures.append(f"{len(shorted)} nets with more than one driver, such as {', '.join(shorted[:4])}")

print(f"netlist: {instances} instances of {len(used_masters)} masters, "
      f"{len(ports)} ports against {len(rtl_ports)} in the RTL, {len(loads)} nets with loads")
for failure in failures[:20]:
    print(f"FAIL netlist: {failure}")
if failures:
    print(f"netlist check failed: {len(failures)}")
    sys.exit(1)
print("netlist check passed")
