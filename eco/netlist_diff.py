import argparse
import csv
import re
import sys
import time
from collections import defaultdict

parser = argparse.ArgumentParser(description="Compare two flat netlists of one block across a metal-only ECO.")
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("--spares", required=True, help="table of the spares used, with columns instance, master and, "
                    "optionally, pins (PIN=NET separated by blanks)")
parser.add_argument("--nets", default="", help="nets whose pins may move, separated by commas or blanks, or @FILE")
arguments = parser.parse_args()
started = time.time()


class Unparsed(Exception):
    pass


def stop(message):
    print(f"FAIL netlist diff: {message}")
    sys.exit(2)


# NAMES
# An escaped identifier that is also a simple one is the same net; others keep their backslash,
# so the escaped scalar \a[0] stays apart from bit 0 of the vector a.
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")


def canonical(name):
    name = name.strip()
    if name.startswith("\\") and SIMPLE.match(name[1:]):
        return name[1:]
    return name


# TOKENS
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punctuation>[()\[\]{},;:.=\#])
  | (?P<other>.)
""", re.S | re.X)


def tokens(text, path):
    found = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise Unparsed(f"{path}:{line}: character {match.group()!r}")
        found.append((kind, match.group(), match.start()))
    return found


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "").lower()
    size, value = text.split("'")
    value = value.lstrip("s")
    base, digits = value[0], value[1:]
    if base == "b":
        bits = list(digits)
    elif base in "oh":
        width = 3 if base == "o" else 4
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit] * width
            else:
                bits += list(format(int(digit, 16 if base == "h" else 8), f"0{width}b"))
    elif base == "d" and digits.isdigit():
        bits = list(format(int(digits), "b"))
    else:
        raise Unparsed(f"constant {text}")
    width = int(size) if size else 32
    bits = ["0"] * (width - len(bits)) + bits if len(bits) < width else bits[len(bits) - width:]
    return tuple(f"1'b{bit.replace('?', 'z')}" for bit in bits)


# NETLIST
class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = []
        self.declared = {}
        self.masters = {}
        self.pins = {}
        self.parameters = {}
        self.assigns = set()
        try:
            text = open(path).read()
        except OSError as error:
            stop(f"cannot read {path}: {error}")
        self.text = text
        self.items = tokens(text, path)
        self.position = 0
        self.parse()
        del self.items, self.text

    def where(self):
        offset = self.items[min(self.position, len(self.items) - 1)][2] if self.items else 0
        return f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}"

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.items[index] if index < len(self.items) else ("end", "", len(self.text))

    def take(self, *expected):
        kind, value, _ = self.peek()
        if expected and value not in expected and kind not in expected:
            raise Unparsed(f"{self.where()}: expected {' or '.join(expected)}, found {value!r}")
        self.position += 1
        return value

    def identifier(self):
        kind, value, _ = self.peek()
        if kind not in ("name", "escaped"):
            raise Unparsed(f"{self.where()}: expected a name, found {value!r}")
        self.position += 1
        return canonical(value)

    def number(self):
        return int(self.take("number"))

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def names(self):
        found = [self.identifier()]
        while self.peek()[1] == ",":
            self.take(",")
            found.append(self.identifier())
        self.take(";")
        return found

    def bits(self, name, selection=None):
        declared = self.declared.get(name)
        if selection is None:
            if declared is None:
                return (name,)
            msb, lsb = declared
        else:
            msb, lsb = selection
        step = -1 if msb >= lsb else 1
        return tuple(f"{name}[{index}]" for index in range(msb, lsb + step, step))

    # An expression is a tuple of bit names, most significant first.
    def expression(self):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                inner = self.expression()
                self.take("}")
                return inner * count
            parts = list(self.expression())
            while self.peek()[1] == ",":
                self.take(",")
                parts += self.expression()
            self.take("}")
            return tuple(parts)
        if kind == "constant":
            self.position += 1
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                return self.bits(name, (msb, lsb))
            self.take("]")
            return (f"{name}[{msb}]",)
        return self.bits(name)

    def parse(self):
        self.take("module")
        self.module = self.identifier()
        self.take("(")
        if self.peek()[1] != ")":
            self.ports.append(self.identifier())
            while self.peek()[1] == ",":
                self.take(",")
                self.ports.append(self.identifier())
        self.take(")")
        self.take(";")
        self.directions = {}
        while True:
            kind, value, _ = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout"):
                self.take()
                if self.peek()[1] in ("wire", "reg"):
                    self.take()
                width = self.range()
                for name in self.names():
                    self.directions[name] = (value, width)
                    self.declared[name] = width
            elif value in ("wire", "tri", "supply0", "supply1"):
                self.take()
                width = self.range()
                for name in self.names():
                    self.declared[name] = width
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    if len(left) != len(right):
                        raise Unparsed(f"{self.where()}: assignment of {len(right)} bits to {len(left)}")
                    self.assigns.update(zip(left, right))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                raise Unparsed(f"{self.where()}: statement starts with {value!r}")
        if self.peek()[0] != "end":
            raise Unparsed(f"{self.where()}: more than one module; the netlist must be flat")
        for port in self.ports:
            if port not in self.directions:
                raise Unparsed(f"{self.path}: port {port} has no direction")

    def instance(self):
        master = self.identifier()
        parameters = ""
        if self.peek()[1] == "#":
            start = self.position
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
            parameters = " ".join(item[1] for item in self.items[start:self.position])
        name = self.identifier()
        if self.peek()[1] == "[":
            raise Unparsed(f"{self.where()}: instance array {name}")
        if name in self.masters:
            raise Unparsed(f"{self.where()}: instance {name} twice")
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise Unparsed(f"{self.where()}: connection by position in {name}")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            connections[pin] = self.expression() if self.peek()[1] != ")" else ()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.masters[name] = master
        self.parameters[name] = parameters
        self.pins[name] = {pin: bits for pin, bits in connections.items() if bits}

    # Every bit name that is declared or connected, with the pins that it reaches
    def nets(self):
        reach = defaultdict(list)
        for name, connections in self.pins.items():
            for pin, bits in connections.items():
                for bit in bits:
                    reach[bit].append((name, pin))
        for name in self.declared:
            for bit in self.bits(name):
                reach.setdefault(bit, [])
        for left, right in self.assigns:
            reach.setdefault(left, [])
            reach.setdefault(right, [])
        return {bit: loads for bit, loads in reach.items() if not bit.startswith("1'b")}


try:
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
except Unparsed as error:
    stop(f"unparsed: {error}")
faults = []

# USED SPARES
# Columns read: instance and master, and pins where the table has it. Other columns, such as
# group and role, are not used here.
try:
    with open(arguments.spares, newline="") as table:
        lines = [line for line in table if line.strip() and not line.lstrip().startswith("#")]
except OSError as error:
    stop(f"cannot read {arguments.spares}: {error}")
reader = csv.DictReader(lines, skipinitialspace=True)
columns = [column.strip().lower() for column in reader.fieldnames or []]
reader.fieldnames = columns
if "instance" not in columns or "master" not in columns:
    stop(f"{arguments.spares}: header {columns} lacks instance or master")
spares = {}
table_pins = {}
for row in reader:
    if None in row or any(value is None for value in row.values()):
        stop(f"{arguments.spares}: row with {len(columns)} columns expected: {row}")
    name = canonical(row["instance"])
    if not name or name in spares:
        stop(f"{arguments.spares}: instance {name!r} empty or repeated")
    spares[name] = row["master"].strip()
    text = (row.get("pins") or "").strip()
    if text:
        pins = {}
        for word in re.split(r"[\s;]+", text):
            if "=" not in word:
                stop(f"{arguments.spares}: pin connection {word!r} of {name} is not PIN=NET")
            pin, net = word.split("=", 1)
            pins[canonical(pin)] = canonical(net)
        table_pins[name] = pins
for name, master in spares.items():
    for netlist in (old, new):
        if name not in netlist.masters:
            faults.append(f"used spare {name} is not in {netlist.path}")
        elif netlist.masters[name] != master:
            faults.append(f"used spare {name} is {netlist.masters[name]} in {netlist.path}, the table has {master}")

# LISTED NETS
if arguments.nets.startswith("@"):
    try:
        net_text = open(arguments.nets[1:]).read()
    except OSError as error:
        stop(f"cannot read {arguments.nets[1:]}: {error}")
else:
    net_text = arguments.nets
listed = {canonical(word) for word in re.split(r"[\s,]+", net_text) if word and not word.startswith("#")}
old_nets, new_nets = old.nets(), new.nets()
for net in sorted(listed - set(old_nets) - set(new_nets)):
    faults.append(f"listed net {net} is in neither netlist")

# PORTS AND ASSIGNMENTS
if old.module != new.module:
    faults.append(f"module {old.module} became {new.module}")
if old.ports != new.ports or old.directions != new.directions:
    faults.append("the port list or a port's direction or width differs")
for left, right in sorted(old.assigns ^ new.assigns):
    faults.append(f"assignment {left} = {right} is in one netlist only")

# INSTANCES
for name in sorted(set(old.masters) - set(new.masters))[:20]:
    faults.append(f"instance {name} ({old.masters[name]}) removed")
for name in sorted(set(new.masters) - set(old.masters))[:20]:
    faults.append(f"instance {name} ({new.masters[name]}) added")
changed_pins = 0
spare_pins = 0
for name in sorted(set(old.masters) & set(new.masters)):
    if old.masters[name] != new.masters[name]:
        faults.append(f"instance {name} changed from {old.masters[name]} to {new.masters[name]}")
        continue
    if old.parameters[name] != new.parameters[name]:
        faults.append(f"instance {name} has other parameters")
    old_pins, new_pins = old.pins[name], new.pins[name]
    for pin in sorted(set(old_pins) | set(new_pins)):
        before, after = old_pins.get(pin, ()), new_pins.get(pin, ())
        # The table may write an escaped net without its backslash, as the database names it.
        if name in table_pins and pin in table_pins[name]:
            expected = table_pins[name][pin]
            if tuple(bit.lstrip("\\") for bit in after) != ((expected.lstrip("\\"),) if expected else ()):
                faults.append(f"used spare pin {name}/{pin} is on {' '.join(after) or 'nothing'}, the table has "
                              f"{expected or 'nothing'}")
        if before == after:
            continue
        changed_pins += 1
        if name in spares:
            spare_pins += 1
            if name in table_pins and pin not in table_pins[name]:
                faults.append(f"used spare pin {name}/{pin} moved from {' '.join(before) or 'nothing'} to "
                              f"{' '.join(after) or 'nothing'}, which the table does not list")
            continue
        if before and after and len(before) != len(after):
            faults.append(f"pin {name}/{pin} changed width from {len(before)} to {len(after)}")
            continue
        for bit_before, bit_after in zip(before or (None,) * len(after), after or (None,) * len(before)):
            if bit_before != bit_after and bit_before not in listed and bit_after not in listed:
                faults.append(f"pin {name}/{pin} moved from {bit_before or 'nothing'} to {bit_after or 'nothing'}, "
                              f"neither of them listed")

# NETS OF ONE NETLIST ONLY
# A net that only the new netlist has must reach a used spare; one that only the old netlist has
# must be listed or have reached nothing but used spares.
for net in sorted(set(new_nets) - set(old_nets)):
    if not any(instance in spares for instance, _ in new_nets[net]):
        faults.append(f"net {net} is new and reaches no used spare")
for net in sorted(set(old_nets) - set(new_nets)):
    if net not in listed and not all(instance in spares for instance, _ in old_nets[net]):
        faults.append(f"net {net} is gone, is not listed and reached other pins than the used spares'")

# REPORT
print(f"netlist diff: {arguments.old} -> {arguments.new}, module {old.module}")
print(f"instances {len(old.masters)} old, {len(new.masters)} new; nets {len(old_nets)} old, {len(new_nets)} new, "
      f"{len(set(new_nets) - set(old_nets))} new only, {len(set(old_nets) - set(new_nets))} old only")
print(f"used spares {len(spares)}, listed nets {len(listed)}; changed pins {changed_pins}, of them on used spares "
      f"{spare_pins}")
print(f"time {time.time() - started:.1f} s")
for fault in faults[:40]:
    print(f"FAIL netlist diff: {fault}")
if faults:
    print(f"netlist diff failed: {len(faults)}")
    sys.exit(1)
print("netlist diff passed")
