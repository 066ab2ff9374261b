#!/usr/bin/env python3
"""Fan-in cones of the changed registers, from a synthesized netlist, as an ECO cell list."""
import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(message):
    print(f"cone: {message}", file=sys.stderr)
    sys.exit(1)


def read_directions(lef_files):
    outputs = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = set()
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output"):
            for name in re.findall(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:,|$)", statement[len(words[0]):].split("]")[-1]):
                ports.add(unescape(name))
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            fail(f"assign statements are not handled: {statement[:80]}")
        match = INSTANCE.match(statement + ";")
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in CONNECTION.findall(pins + " "):
            connections[pin] = unescape(net)
        instances[unescape(name)] = (cell, connections)
    return ports, instances


def is_port(net, ports, driver):
    return net not in driver and (net in ports or net.split("[")[0] in ports)


def register_name(instance):
    return instance.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="file of register name patterns, one a line")
    parser.add_argument("--old-netlist", required=True, help="the synthesized netlist of the database")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    ports, instances = read_netlist(args.netlist)
    patterns = []
    for line in open(args.registers):
        line = line.split("#")[0].strip()
        if line:
            patterns.append(re.compile("^" + re.escape(line).replace(r"\*", ".*") + "$"))
    _, old_instances = read_netlist(args.old_netlist)
    old_registers = {register_name(name) for name, (cell, _) in old_instances.items() if SEQUENTIAL.match(cell)}

    driver = {}
    for name, (cell, connections) in instances.items():
        if cell not in outputs:
            fail(f"cell {cell} of {name} is not in the LEF files")
        for pin, net in connections.items():
            if pin in outputs[cell]:
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)

    registers = {name for name, (cell, _) in instances.items() if SEQUENTIAL.match(cell)}
    new_registers = {name for name in registers if register_name(name) not in old_registers}
    changed = set()
    for pattern in patterns:
        matched = {name for name in registers if pattern.match(register_name(name))}
        if not matched:
            fail(f"pattern {pattern.pattern} matches no register")
        changed |= matched
    changed |= new_registers

    # Cone of each changed register, back to register outputs and ports
    cone = set()
    boundary = set()
    for register in sorted(changed):
        cell, connections = instances[register]
        stack = [net for pin, net in connections.items() if pin not in outputs[cell] and pin != "CLK"]
        while stack:
            net = stack.pop()
            if is_port(net, ports, driver):
                boundary.add(net)
                continue
            if net not in driver:
                fail(f"net {net} in the cone of {register} has no driver")
            source, _ = driver[net]
            source_cell, source_connections = instances[source]
            if SEQUENTIAL.match(source_cell):
                boundary.add(net)
                continue
            if source in cone:
                continue
            cone.add(source)
            stack.extend(net for pin, net in source_connections.items() if pin not in outputs[source_cell])

    # A register that reads a new register's output must be in the changed set.
    new_nets = {net for name in new_registers for pin, net in instances[name][1].items()
                if pin in outputs[instances[name][0]]}
    for name, (cell, connections) in instances.items():
        if name in changed or name in cone:
            continue
        for pin, net in connections.items():
            if net in new_nets and pin not in outputs[cell]:
                fail(f"{name} reads the new register output {net} but is not a changed register")

    with open(args.output, "w") as out:
        for name in sorted(changed):
            cell, connections = instances[name]
            kind = "new" if name in new_registers else "changed"
            out.write(f"register {kind} {name} {cell}\n")
            if name in new_registers:
                clock = connections.get("CLK", "")
                if not is_port(clock, ports, driver):
                    fail(f"new register {name} is clocked from {clock}, not a clock port")
                out.write(f"clock {name} {clock}\n")
        for name in sorted(cone):
            out.write(f"cell {name} {instances[name][0]}\n")
        for name in sorted(changed | cone):
            cell, connections = instances[name]
            for pin, net in sorted(connections.items()):
                if pin == "CLK" and name in changed:
                    continue
                if pin in outputs[cell]:
                    # Register outputs are reached through the register itself.
                    if name not in changed:
                        out.write(f"pin {name} {pin} net {net}\n")
                    continue
                if is_port(net, ports, driver):
                    source = f"port {net}"
                elif SEQUENTIAL.match(instances[driver[net][0]][0]):
                    source = f"register {driver[net][0]} {driver[net][1]}"
                elif driver[net][0] in cone:
                    source = f"net {net}"
                else:
                    fail(f"net {net} into {name} comes from {driver[net][0]}, outside the cone")
                out.write(f"pin {name} {pin} {source}\n")
    print(f"registers {len(changed)} ({len(new_registers)} new), cone cells {len(cone)}, "
          f"boundary nets {len(boundary)}")


if __name__ == "__main__":
    main()
