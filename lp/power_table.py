#!/usr/bin/env python3
"""Standard-cell power of a routed block by unit and kind, from the sign-off power table."""
import collections
import math
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO = re.compile(r"^fakeram")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^(TIE|TAPCELL|FILLER|DECAP)")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload)|_clkbuf")
SPARE = re.compile(r"^spare_")

# Timing repair names its cells by prefix. The routed netlist holds rebuffer, hold, input, output,
# load_slew and remap (logic that repair rebuilt), and the rest are repair's other prefixes.
REPAIR = re.compile(r"^(rebuffer|split|hold|input|output|wire|load_slew|remap)\d+$|^max_")

KINDS = ["registers", "clock gates", "clock tree", "repair", "spares", "ties, physical", "gates"]
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


# The SRAM clock buffers carry their macro's path joined by underscores, so only a dotted name
# places a cell in a unit.
def unit_of(name):
    if name.startswith("u_") and "." in name:
        return name.split(".")[0]
    return None


def kind_of(name, cell):
    if SPARE.match(name):
        return "spares"
    if TIE.match(cell):
        return "ties, physical"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if REGISTER.match(cell):
        return "registers"
    if CLOCK_TREE.search(name):
        return "clock tree"
    if REPAIR.match(name):
        return "repair"
    return "gates"


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            missing = [column for column in COLUMNS if column not in header]
            detail = f"has no column {', '.join(missing)}" if missing else f"reads {' '.join(header)}"
            fail(f"{path}:1: the header {detail}, expected {' '.join(COLUMNS)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            name, cell = fields[:2]
            if not name or not cell:
                fail(f"{path}:{number}: empty instance or cell name")
            values = []
            for column, text in zip(COLUMNS[2:], fields[2:]):
                try:
                    value = float(text)
                except ValueError:
                    value = math.nan
                if not math.isfinite(value):
                    fail(f"{path}:{number}: {column} '{text}' is not a number")
                if value < 0:
                    fail(f"{path}:{number}: {column} {text} is negative")
                values.append(value)
            rows.append((number, name, cell, *values))
    if not rows:
        fail(f"{path}: the table has no instances")
    return rows


def read_netlist(path):
    text = open(path).read()
    start = re.search(r"^\s*module\s+pfu\b", text, re.M)
    if not start:
        fail(f"{path}: no module pfu")
    end = text.index("endmodule", start.start())
    line = text.count("\n", 0, start.start()) + 1
    statements = text[start.start():end].split(";")
    line += statements[0].count("\n")

    output_ports = set()
    instances = {}
    for statement in statements[1:]:
        words = statement.split()
        if not words or words[0] in ("input", "inout", "wire"):
            pass
        elif words[0] == "output":
            names = statement.split(None, 1)[1].split("]")[-1]
            output_ports.update(name.lstrip("\\") for name in NET.findall(names))
        else:
            first = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
            match = INSTANCE.match(statement)
            if not match:
                fail(f"{path}:{first}: unparsed statement {' '.join(words)[:80]}")
            cell, name, pins = match.groups()
            inputs, outputs = [], []
            for pin, nets in CONNECTION.findall(pins):
                nets = [net.lstrip("\\") for net in NET.findall(nets)]
                (outputs if pin in OUTPUT_PINS else inputs).extend(nets)
            instances[name.lstrip("\\")] = (cell, inputs, outputs, first)
        line += statement.count("\n")
    return output_ports, instances


def main():
    if len(sys.argv) != 3:
        fail("usage: power_table.py INSTANCES.tsv NETLIST.v")
    table_path, netlist_path = sys.argv[1:]
    rows = read_table(table_path)
    output_ports, instances = read_netlist(netlist_path)

    # Table against netlist
    seen = set()
    for number, name, cell, *_ in rows:
        if name in seen:
            fail(f"{table_path}:{number}: instance {name} is listed twice")
        seen.add(name)
        if name in instances:
            if instances[name][0] != cell:
                fail(f"{table_path}:{number}: {name} is {cell}, but {instances[name][0]} in {netlist_path}")
        elif not PHYSICAL.match(cell):
            fail(f"{table_path}:{number}: instance {name} is not in {netlist_path}")
    for name, (cell, _, _, line) in instances.items():
        if name not in seen and not PHYSICAL.match(cell):
            fail(f"{netlist_path}:{line}: instance {name} is not in {table_path}")

    # Loads of each net
    loads = collections.defaultdict(list)
    for name, (cell, inputs, _, _) in instances.items():
        for net in inputs:
            loads[net].append(name)

    def is_sink(name):
        cell = instances[name][0]
        return unit_of(name) is not None and (REGISTER.match(cell) or MACRO.match(cell))

    # Sinks reached forward from each unnamed cell
    # A cell on a loop through unnamed registers can miss some sinks of that loop, which is
    # accepted for a breakdown.
    def fanout(name):
        return (load for net in instances[name][2] for load in loads[net] if not is_sink(load))

    reach = {}
    for root in instances:
        if unit_of(root) or root in reach:
            continue
        reach[root] = None
        stack = [(root, fanout(root))]
        while stack:
            name, pending = stack[-1]
            for load in pending:
                if load not in reach:
                    reach[load] = None
                    stack.append((load, fanout(load)))
                    break
            else:
                stack.pop()
                sinks = set()
                for net in instances[name][2]:
                    if net in output_ports or net.split("[")[0] in output_ports:
                        sinks.add("ports")
                    for load in loads[net]:
                        if is_sink(load):
                            sinks.add(load)
                        elif reach[load]:
                            sinks |= reach[load]
                reach[name] = frozenset(sinks)

    def unit_from_walk(name):
        sinks = reach.get(name) or frozenset()
        units = collections.Counter(unit_of(sink) for sink in sinks if sink != "ports")
        if units:
            return min(units, key=lambda unit: (-units[unit], unit))
        return "ports" if "ports" in sinks else "none"

    # Sums
    macro_w = 0.0
    standard = [0.0, 0.0, 0.0, 0.0]
    count = 0
    by_kind = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_count = collections.Counter()
    for number, name, cell, internal, switching, leakage, total in rows:
        if MACRO.match(cell):
            macro_w += total
            continue
        standard = [a + b for a, b in zip(standard, (internal, switching, leakage, total))]
        count += 1
        kind = kind_of(name, cell)
        by_kind[kind][0] += 1
        by_kind[kind][1] += total
        unit = unit_of(name) or (unit_from_walk(name) if name in instances else "none")
        by_unit[unit][kind] += total
        unit_count[unit] += 1

    total_mw = standard[3] * 1e3
    kind_mw = sum(watts for _, watts in by_kind.values()) * 1e3
    unit_mw = sum(sum(kinds.values()) for kinds in by_unit.values()) * 1e3
    for label, value in (("by-kind", kind_mw), ("by-unit", unit_mw)):
        if abs(value - total_mw) > 1e-6:
            fail(f"the {label} total {value:.9f} mW differs from the standard cells' {total_mw:.9f} mW")
    if sum(kinds for kinds, _ in by_kind.values()) != count or sum(unit_count.values()) != count:
        fail("the by-kind or by-unit cell counts differ from the standard-cell count")

    # Report
    print("Standard-cell power by unit and kind, mW")
    print(f"table {table_path}")
    print(f"netlist {netlist_path}")
    print()
    print("TOTALS")
    print(f"{'macros':<24}{macro_w * 1e3:>10.3f}")
    print(f"{'standard cells':<24}{total_mw:>10.3f}")
    for label, watts in zip(("internal", "switching", "leakage"), standard):
        print(f"{'  ' + label:<24}{watts * 1e3:>10.3f}")
    print()

    print("BY KIND")
    print(f"{'kind':<16}{'count':>8}{'mW':>10}{'share':>8}")
    for kind in KINDS:
        cells, watts = by_kind.get(kind, (0, 0.0))
        share = watts / standard[3] if standard[3] else 0.0
        print(f"{kind:<16}{cells:>8}{watts * 1e3:>10.3f}{share:>8.1%}")
    print(f"{'total':<16}{count:>8}{kind_mw:>10.3f}")
    print()

    print("BY UNIT")
    width = max(len(unit) for unit in by_unit) + 2
    print(f"{'unit':<{width}}{'count':>7}" + "".join(f"{kind:>16}" for kind in KINDS) + f"{'total':>10}")
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        print(f"{unit:<{width}}{unit_count[unit]:>7}"
              + "".join(f"{by_unit[unit][kind] * 1e3:>16.3f}" for kind in KINDS)
              + f"{sum(by_unit[unit].values()) * 1e3:>10.3f}")
    print(f"{'total':<{width}}{count:>7}"
          + "".join(f"{by_kind.get(kind, (0, 0.0))[1] * 1e3:>16.3f}" for kind in KINDS)
          + f"{unit_mw:>10.3f}")


if __name__ == "__main__":
    main()
