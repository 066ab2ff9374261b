import re
import statistics
import sys
from collections import defaultdict

spef_file, netlist_file, design = sys.argv[1:4]
failures = []


def stop(message):
    print(f"FAIL spef: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# NETS OF THE NETLIST
# Pins per net, counted over the instance connections and the ports. A net with a single pin
# (an unused cell output) has no wire, so the extraction leaves it out.
token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\.")
pins = defaultdict(int)
declared = set()
text = re.sub(r"//[^\n]*", "", open(netlist_file).read())
for statement in text.split(";"):
    statement = statement.strip()
    declaration = re.match(r"(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)$", statement)
    if declaration:
        name = plain(declaration.group(4))
        if declaration.group(2) is None:
            names = [name]
        else:
            low, high = sorted((int(declaration.group(2)), int(declaration.group(3))))
            names = [f"{name}[{index}]" for index in range(low, high + 1)]
        declared.update(names)
        if declaration.group(1) != "wire":
            for name in names:
                pins[name] += 1
        continue
    if statement.startswith("module") or not statement or statement == "endmodule":
        continue
    tokens = token_pattern.findall(statement)[2:]
    for previous, token in zip(["."] + tokens, tokens):
        if previous != "." and token != ".":
            pins[plain(token)] += 1
wired = {name for name in declared if pins[name] >= 2}
if not wired:
    stop(f"no connected net in {netlist_file}")

# HEADER AND NETS OF THE SPEF
header = {}
names = {}
capacitance = {}
section = None
net = None
with open(spef_file) as spef:
    for number, line in enumerate(spef, 1):
        words = line.split()
        if not words or words[0].startswith("//"):
            continue
        keyword = words[0]
        if keyword in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
            section = keyword
        elif keyword == "*D_NET":
            if len(words) != 3 or net is not None:
                stop(f"line {number}: net opened inside another or without a total: {line.strip()}")
            net = plain(names.get(words[1], words[1]))
            try:
                capacitance[net] = float(words[2])
            except ValueError:
                stop(f"line {number}: total capacitance '{words[2]}' is not a number")
            section = None
        elif keyword == "*END":
            if net is None:
                stop(f"line {number}: *END outside a net")
            net = None
        elif keyword.startswith("*") and section is None and net is None and not capacitance:
            header[keyword] = words[1:]
            section = None
        elif section == "*NAME_MAP" and len(words) == 2:
            names[keyword] = words[1]
        elif section == "*PORTS" and len(words) == 2:
            continue
        elif section == "*CONN" and keyword in ("*I", "*P"):
            continue
        elif section == "*CAP" and len(words) in (3, 4) and words[0].isdigit():
            continue
        elif section == "*RES" and len(words) == 4 and words[0].isdigit():
            continue
        else:
            stop(f"line {number}: unparsed in section {section}: {line.strip()[:80]}")
if net is not None:
    stop(f"net {net} has no *END")
if not capacitance:
    stop(f"no *D_NET in {spef_file}")

# DESIGN AND UNITS
# Units are converted to fF, and the median net must then lie in the range of a placed ASAP7
# block, so that a wrong unit line is caught even when it is a legal one.
if header.get("*DESIGN") != [f'"{design}"']:
    failures.append(f"design {' '.join(header.get('*DESIGN', ['none']))}, expected \"{design}\"")
scales = {"*T_UNIT": {"NS": 1.0, "PS": 1e-3}, "*C_UNIT": {"PF": 1e3, "FF": 1.0},
          "*R_UNIT": {"OHM": 1.0, "KOHM": 1e3}, "*L_UNIT": {"HENRY": 1.0, "MH": 1e-3, "UH": 1e-6}}
for keyword, units in scales.items():
    value = header.get(keyword, [])
    if len(value) != 2 or value[1] not in units:
        failures.append(f"{keyword} {' '.join(value)} is not a SPEF unit")
unit = header.get("*C_UNIT", ["1", "PF"])
femtofarads = float(unit[0]) * scales["*C_UNIT"].get(unit[1], 1e3)
median = statistics.median(capacitance.values()) * femtofarads
if not 0.1 <= median <= 20:
    failures.append(f"median net capacitance {median:.4g} fF, outside 0.1 to 20 fF")

# NETS AGAINST THE NETLIST
missing = sorted(wired - set(capacitance))
if missing:
    failures.append(f"{len(missing)} connected nets of the netlist missing, such as {', '.join(missing[:4])}")
extra = sorted(set(capacitance) - declared)
if extra:
    failures.append(f"{len(extra)} nets not in the netlist, such as {', '.join(extra[:4])}")
empty = sorted(name for name, value in capacitance.items() if value <= 0)
if empty:
    failures.append(f"{len(empty)} nets without capacitance, such as {', '.join(empty[:4])}")

print(f"spef: design {' '.join(header.get('*DESIGN', []))}, {len(capacitance)} nets for {len(wired)} "
      f"connected nets of the netlist, median {median:.3f} fF, total {sum(capacitance.values()) * femtofarads / 1e3:.1f} pF")
for failure in failures[:20]:
    print(f"FAIL spef: {failure}")
if failures:
    print(f"spef check failed: {len(failures)}")
    sys.exit(1)
print("spef check passed")
