#!/usr/bin/env python3
import argparse
import os
import re
import sys

BENCH_SCOPE = "pfu_tb.dut."
PROBE_SUFFIX = ".activity_probe"
NOT_BUILT = "BENCH NOT BUILT"
DEFAULT_CLOCK = "pfu_tb.dut.clk"
BANK_KEYS = ("flops", "width", "clock", "gate", "load", "need", "cells")
BANK_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_.\[\]]*$")

FLOP_CELL = re.compile(r"^(DFF|SDF|DHL|ASYNC)")
GATE_CELL = re.compile(r"^ICG")
SRAM_CELL = re.compile(r"^fakeram")
BUFFER_CELL = re.compile(r"^(BUF|HB|INV)")


class Failure(Exception):
    pass


# BANK LIST

def read_banks(path):
    if not os.path.isfile(path):
        raise Failure(f"bank list {path} not found")
    banks = []
    bank = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            key, _, value = line.partition(" ")
            value = value.strip()
            where = f"{path}:{number}"
            if key == "bank":
                if not BANK_NAME.match(value):
                    raise Failure(f"{where}: bad bank name '{value}'")
                if any(b["bank"] == value for b in banks):
                    raise Failure(f"{where}: bank {value} listed twice")
                bank = {"bank": value, "line": number}
                banks.append(bank)
                continue
            if bank is None:
                raise Failure(f"{where}: '{key}' before the first bank")
            if key not in BANK_KEYS:
                raise Failure(f"{where}: unknown key '{key}'")
            if key in bank:
                raise Failure(f"{where}: {key} given twice for bank {bank['bank']}")
            if not value:
                raise Failure(f"{where}: {key} has no value")
            if key in ("flops", "width"):
                if not value.isdigit() or int(value) == 0:
                    raise Failure(f"{where}: {key} must be a positive count")
                value = int(value)
            elif key == "cells":
                try:
                    re.compile(value)
                except re.error as error:
                    raise Failure(f"{where}: cells is not a regular expression ({error})")
            elif ";" in value or "//" in value or "/*" in value:
                raise Failure(f"{where}: {key} must be a single expression")
            bank[key] = value

    if not banks:
        raise Failure(f"bank list {path} lists no bank")
    for bank in banks:
        for key in ("flops", "load", "need"):
            if key not in bank:
                raise Failure(f"{path}:{bank['line']}: bank {bank['bank']} has no {key}")
        bank.setdefault("width", bank["flops"])
        bank.setdefault("clock", DEFAULT_CLOCK)
        if bank["width"] > bank["flops"]:
            raise Failure(f"{path}:{bank['line']}: bank {bank['bank']} loads more flops than it has")
    return banks


def write_probe(banks, path):
    lines = [
        "// Bank probe written by tests/activity/activity_report.py from the bank list; do not edit.",
        "`timescale 1ns/1ps",
        "module pfu_bank_activity;",
        "",
        f"  longint edges [{len(banks)}];",
        f"  longint clocked [{len(banks)}];",
        f"  longint loads [{len(banks)}];",
        f"  longint needs [{len(banks)}];",
        "",
        "  initial begin",
        f"    for (int k = 0; k < {len(banks)}; k++) begin",
        "      edges[k] = 0;",
        "      clocked[k] = 0;",
        "      loads[k] = 0;",
        "      needs[k] = 0;",
        "    end",
        "  end",
    ]
    for index, bank in enumerate(banks):
        clocked = bank.get("gate", "1'b1")
        lines += [
            "",
            f"  // BANK {bank['bank']}",
            f"  always @(posedge {bank['clock']}) begin",
            f"    edges[{index}]++;",
            f"    if ({clocked})",
            f"      clocked[{index}]++;",
            f"    if ({bank['load']})",
            f"      loads[{index}]++;",
            f"    if ({bank['need']})",
            f"      needs[{index}]++;",
            "  end",
        ]
    lines += ["", "  // END OF BANKS", "  final begin"]
    for index, bank in enumerate(banks):
        lines.append(f'    $display("ACTIVITY BANK {bank["bank"]} edges %0d clocked %0d load %0d need %0d",'
                     f" edges[{index}], clocked[{index}], loads[{index}], needs[{index}]);")
    lines += ["  end", "", "endmodule", "", "bind pfu_tb pfu_bank_activity bank_activity ();", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def probe_banks_by_line(path):
    """Bank of every line of a written probe, from its BANK markers."""
    owner = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            marker = re.match(r"\s*// (BANK (\S+)|END OF BANKS)", line)
            if marker:
                current = marker.group(2)
            owner[number] = current
    return owner


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Cells of a flat netlist as (type, name, {pin: net}) and its net-to-net assignments."""
    if not os.path.isfile(path):
        raise Failure(f"netlist {path} not found")
    with open(path) as handle:
        tokens = TOKEN.findall(strip_comments(handle.read()))
    if not tokens:
        raise Failure(f"netlist {path} is empty")

    # Statements of each module body
    modules = []
    statements = []
    words = []
    state = "outside"
    for token in tokens:
        if state == "outside":
            if token == "module":
                state = "name"
        elif state == "name":
            modules.append(name_of(token))
            state = "header"
        elif state == "header":
            if token == ";":
                state = "body"
        elif token == "endmodule":
            state = "outside"
        elif token == ";":
            statements.append(words)
            words = []
        else:
            words.append(token)
    if len(modules) != 1:
        raise Failure(f"netlist {path}: expected one flat module, found {len(modules)}")

    cells = []
    assigns = []
    for words in statements:
        head = words[0]
        if head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            continue
        if head == "assign":
            if "=" not in words:
                raise Failure(f"netlist {path}: cannot read '{' '.join(words)}'")
            split = words.index("=")
            assigns.append((" ".join(name_of(w) for w in words[1:split]),
                            " ".join(name_of(w) for w in words[split + 1:])))
            continue
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            raise Failure(f"netlist {path}: cannot read '{' '.join(words[:8])}'")
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                raise Failure(f"netlist {path}: cell {name_of(words[1])} has a connection by position")
            pin = words[position + 1]
            depth = 1
            net = []
            position += 3
            while depth:
                word = words[position]
                depth += (word == "(") - (word == ")")
                if depth:
                    net.append(name_of(word))
                position += 1
            pins[pin] = " ".join(net)
        cells.append((head, name_of(words[1]), pins))
    return cells, assigns


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def parent_of(name):
    return name.rsplit(".", 1)[0] if "." in name else "top"


def count_netlist(path, banks):
    cells, assigns = read_netlist(path)

    # Nets driven by a gate, directly or through buffers and assignments
    gated = {}
    for kind, name, pins in cells:
        if GATE_CELL.match(kind):
            if "GCLK" not in pins:
                raise Failure(f"netlist {path}: clock gate {name} has no GCLK pin")
            gated[pins["GCLK"]] = parent_of(name)
    growing = True
    while growing:
        growing = False
        for target, source in assigns:
            if source in gated and target not in gated:
                gated[target] = gated[source]
                growing = True
        for kind, name, pins in cells:
            if BUFFER_CELL.match(kind) and pins.get("A") in gated and "Y" in pins and pins["Y"] not in gated:
                gated[pins["Y"]] = gated[pins["A"]]
                growing = True

    flops = []
    gates = {}
    srams = []
    for kind, name, pins in cells:
        if FLOP_CELL.match(kind):
            if "CLK" not in pins:
                raise Failure(f"netlist {path}: flop {name} ({kind}) has no CLK pin")
            gate = gated.get(pins["CLK"])
            flops.append((name, gate))
            if gate is not None:
                gates[gate] = gates.get(gate, 0) + 1
        elif GATE_CELL.match(kind):
            gates.setdefault(parent_of(name), 0)
        elif SRAM_CELL.match(kind):
            srams.append((parent_of(name), kind))
    if not flops:
        raise Failure(f"netlist {path}: no flop cell found")

    units = {}
    for name, gate in flops:
        entry = units.setdefault(unit_of(name), [0, 0])
        entry[0] += 1
        entry[1] += gate is not None

    lines = [f"NETLIST {path}",
             f"FLOPS {len(flops)} gated {sum(1 for _, gate in flops if gate is not None)}"]
    for unit in sorted(units):
        lines.append(f"UNIT {unit} flops {units[unit][0]} gated {units[unit][1]}")
    for gate in sorted(gates):
        lines.append(f"GATE {gate} flops {gates[gate]}")
    for sram, kind in sorted(srams):
        lines.append(f"SRAM {sram} cell {kind}")
    for bank in banks:
        if "cells" not in bank:
            continue
        pattern = re.compile(bank["cells"])
        matched = [gate for name, gate in flops if pattern.search(name)]
        lines.append(f"BANK {bank['bank']} flops {len(matched)} gated {sum(1 for g in matched if g is not None)}")
    lines.append("END")
    return "\n".join(lines) + "\n"


# NETLIST COUNT FILE

COUNT_PATTERNS = {
    "NETLIST": re.compile(r"^NETLIST (\S+)$"),
    "FLOPS": re.compile(r"^FLOPS (\d+) gated (\d+)$"),
    "UNIT": re.compile(r"^UNIT (\S+) flops (\d+) gated (\d+)$"),
    "GATE": re.compile(r"^GATE (\S+) flops (\d+)$"),
    "SRAM": re.compile(r"^SRAM (\S+) cell (\S+)$"),
    "BANK": re.compile(r"^BANK (\S+) flops (\d+) gated (\d+)$"),
    "END": re.compile(r"^END$"),
}


def read_count(path, errors):
    count = {"units": {}, "gates": {}, "srams": {}, "banks": {}}
    if not os.path.isfile(path):
        errors.append(f"netlist count {path} not found")
        return None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            kind = line.split(" ", 1)[0]
            pattern = COUNT_PATTERNS.get(kind)
            match = pattern.match(line) if pattern else None
            if not match:
                errors.append(f"{path}:{number}: unparsed line '{line}'")
                continue
            if kind == "NETLIST":
                count["netlist"] = match.group(1)
            elif kind == "FLOPS":
                count["flops"] = (int(match.group(1)), int(match.group(2)))
            elif kind == "UNIT":
                count["units"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif kind == "GATE":
                count["gates"][match.group(1)] = int(match.group(2))
            elif kind == "SRAM":
                count["srams"][match.group(1)] = match.group(2)
            elif kind == "BANK":
                count["banks"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
            else:
                count["end"] = True
    for key, label in (("netlist", "NETLIST"), ("flops", "FLOPS"), ("end", "END")):
        if key not in count:
            errors.append(f"netlist count {path}: no {label} line")
    if not count["units"]:
        errors.append(f"netlist count {path}: no UNIT line")
    elif "flops" in count:
        total = sum(flops for flops, _ in count["units"].values())
        if total != count["flops"][0]:
            errors.append(f"netlist count {path}: units sum to {total} flops, FLOPS says {count['flops'][0]}")
    return count


# SIMULATION LOG

LOG_PATTERNS = {
    "GATE": re.compile(r"^ACTIVITY GATE (\S+) cycles (\d+) open (\d+)$"),
    "SRAM": re.compile(r"^ACTIVITY SRAM (\S+) kind (\S+) cycles (\d+) enabled (\d+) writes (\d+)$"),
    "BANK": re.compile(r"^ACTIVITY BANK (\S+) edges (\d+) clocked (\d+) load (\d+) need (\d+)$"),
    "READ": re.compile(r"^ACTIVITY READ (\S+) kind (\S+) bits (\d+) edges (\d+) toggles (\d+) unknown (\d+) "
                       r"two_state (\d+)$"),
    "PROBES": re.compile(r"^ACTIVITY PROBES gates (\d+) srams (\d+) reads (\d+)$"),
}


def instance(path, where, errors):
    if not path.startswith(BENCH_SCOPE) or not path.endswith(PROBE_SUFFIX):
        errors.append(f"{where}: probe {path} is not bound under {BENCH_SCOPE.rstrip('.')}")
        return None
    return path[len(BENCH_SCOPE):-len(PROBE_SUFFIX)]


def read_log(path, errors):
    log = {"gates": {}, "srams": {}, "reads": {}, "banks": {}, "figures": {}}
    if not os.path.isfile(path):
        errors.append(f"simulation log {path} not found")
        return None
    with open(path, errors="replace") as handle:
        text = handle.read().splitlines()
    if not text:
        errors.append(f"simulation log {path} is empty")
        return None

    for number, line in enumerate(text, 1):
        where = f"{path}:{number}"
        if line == "BENCH PASS":
            log["pass"] = True
        elif line == "BENCH FAIL":
            log["fail"] = True
        elif line.startswith("EXIT "):
            log["exit"] = line[5:].strip()
        elif line.startswith("FIGURE "):
            parts = line.split()
            if len(parts) == 3 and parts[2].lstrip("-").isdigit():
                log["figures"][parts[1]] = int(parts[2])
        if "ACTIVITY" not in line:
            continue
        kind = line.split(" ")[1] if line.startswith("ACTIVITY ") and " " in line[9:] else None
        pattern = LOG_PATTERNS.get(kind)
        match = pattern.match(line) if pattern else None
        if not match:
            errors.append(f"{where}: unparsed line '{line}'")
            continue
        if kind == "PROBES":
            log["probes"] = tuple(int(match.group(k)) for k in range(1, 4))
            continue
        name = match.group(1)
        if kind == "BANK":
            table, key = log["banks"], name
            record = tuple(int(match.group(k)) for k in range(2, 6))
        else:
            key = instance(name, where, errors)
            if key is None:
                continue
            table = {"GATE": log["gates"], "SRAM": log["srams"], "READ": log["reads"]}[kind]
            if kind == "GATE":
                record = (int(match.group(2)), int(match.group(3)))
            elif kind == "READ":
                record = (match.group(2), *(int(match.group(k)) for k in range(3, 8)))
            else:
                record = (match.group(2), int(match.group(3)), int(match.group(4)), int(match.group(5)))
        if key in table:
            errors.append(f"{where}: second line for {kind.lower()} {key}")
        table[key] = record
    return log


def build_errors(build_log, probe, errors):
    """Banks named by the simulator's errors on the written bank probe."""
    if not build_log or not os.path.isfile(build_log) or not probe or not os.path.isfile(probe):
        return False
    owner = probe_banks_by_line(probe)
    found = False
    with open(build_log, errors="replace") as handle:
        for line in handle:
            match = re.match(r"^%Error(?:-\w+)?: (\S+?):(\d+):(?:\d+:)? (.*)$", line.rstrip("\n"))
            if not match or os.path.basename(match.group(1)) != os.path.basename(probe):
                continue
            bank = owner.get(int(match.group(2)))
            if bank:
                errors.append(f"bank {bank}: signal not found in the design ({match.group(3)})")
                found = True
    return found


# CHECKS

def duty(count, total):
    return count / total if total else 0.0


def check(args):
    errors = []
    banks = read_banks(args.banks)
    count = read_count(args.count, errors)

    # A bench that was not built leaves a log of one line
    built = True
    if os.path.isfile(args.log):
        with open(args.log, errors="replace") as handle:
            built = handle.readline().strip() != NOT_BUILT
    if not built:
        if not build_errors(args.build_log, args.probe, errors):
            errors.append(f"the bench was not built, see {args.build_log or 'its build log'}")
        return errors, None
    log = read_log(args.log, errors)
    if log is None:
        return errors, None

    # Bench result
    if log.get("fail") or not log.get("pass"):
        errors.append(f"simulation log {args.log}: the bench did not pass (no BENCH PASS line)")
    if log.get("exit", "0") != "0":
        errors.append(f"simulation log {args.log}: the bench exited with status {log['exit']}")

    # Sections
    for section, label in (("gates", "clock gate"), ("srams", "SRAM"), ("reads", "SRAM read"), ("banks", "bank")):
        if not log[section]:
            errors.append(f"simulation log {args.log}: no {label} line")
    if "probes" not in log:
        errors.append(f"simulation log {args.log}: no probe count line")
    else:
        gates, srams, reads = log["probes"]
        if gates != len(log["gates"]):
            errors.append(f"{gates} clock gate probes were bound, {len(log['gates'])} gate lines read")
        if srams != len(log["srams"]):
            errors.append(f"{srams} SRAM probes were bound, {len(log['srams'])} SRAM lines read")
        if reads != len(log["reads"]):
            errors.append(f"{reads} SRAM read probes were bound, {len(log['reads'])} read lines read")

    # Core cycles
    core = set()
    for table in ("gates", "srams"):
        for name, record in log[table].items():
            cycles = record[0] if table == "gates" else record[1]
            core.add(cycles)
            counts = record[1:] if table == "gates" else record[2:]
            if cycles == 0:
                errors.append(f"{name}: zero cycles")
            elif max(counts) > cycles:
                errors.append(f"{name}: duty above 1 ({max(counts)} of {cycles} cycles)")
    if len(core) > 1:
        errors.append(f"gate and SRAM probes counted different core cycles: {sorted(core)}")
    cycles = max(core) if core else 0
    bench_cycles = log["figures"].get("cycles")
    if core and bench_cycles is not None and abs(cycles - bench_cycles) > 2:
        errors.append(f"probes counted {cycles} core cycles, the bench {bench_cycles}")

    # Read data
    # Every count compares the data of two successive macro clock edges, so no bit changes more
    # often than the macro is clocked, and an unknown change takes all bits of the word at once.
    for name, record in log["reads"].items():
        kind, bits, edges, toggles, unknown, two_state = record
        wrapper = log["srams"].get(parent_of(name))
        if not re.match(rf"^\d+x{bits}$", kind):
            errors.append(f"read data {name}: {bits} bits for a {kind} macro")
        if wrapper is not None and wrapper[0] != kind:
            errors.append(f"read data {name}: a {kind} macro in a {wrapper[0]} wrapper")
        if edges == 0:
            errors.append(f"read data {name}: zero macro clock edges")
            continue
        if edges > cycles:
            errors.append(f"read data {name}: {edges} macro clock edges in {cycles} core cycles")
        if wrapper is not None and edges < wrapper[2]:
            errors.append(f"read data {name}: {edges} macro clock edges for {wrapper[2]} chip enables")
        if toggles + unknown > bits * edges or two_state > bits * edges:
            errors.append(f"read data {name}: more changes than {bits} bits in {edges} edges")
        if unknown % bits:
            errors.append(f"read data {name}: {unknown} unknown changes are not whole words of {bits} bits")

    # Banks
    for bank in banks:
        name = bank["bank"]
        record = log["banks"].get(name)
        if record is None:
            errors.append(f"bank {name}: no line in the log")
            continue
        edges, clocked, loads, needs = record
        if edges == 0:
            errors.append(f"bank {name}: zero cycles")
        elif max(clocked, loads, needs) > edges:
            errors.append(f"bank {name}: duty above 1")
        if needs > loads:
            errors.append(f"bank {name}: needed in {needs} cycles but loaded in {loads}")
        if "gate" in bank and loads > clocked:
            errors.append(f"bank {name}: loaded in {loads} cycles but clocked in {clocked}")
        if count and "cells" in bank:
            found = count["banks"].get(name)
            if found is None:
                errors.append(f"bank {name}: no line in the netlist count")
            elif found[0] != bank["flops"]:
                errors.append(f"bank {name}: the list gives {bank['flops']} flops, the netlist has {found[0]}")
    for name in log["banks"]:
        if not any(bank["bank"] == name for bank in banks):
            errors.append(f"bank {name}: in the log but not in the list")

    # Instances against the netlist
    if count:
        for name in sorted(set(count["srams"]) - set(log["srams"])):
            errors.append(f"SRAM {name}: in the netlist, no line in the log")
        for name in sorted(set(log["srams"]) - set(count["srams"])):
            errors.append(f"SRAM {name}: in the log, not in the netlist")
        for name in sorted(set(log["gates"]) - set(count["gates"])):
            errors.append(f"clock gate {name}: in the log, not in the netlist")
        read_srams = {parent_of(name) for name in log["reads"]}
        for name in sorted(set(count["srams"]) - read_srams):
            errors.append(f"SRAM {name}: in the netlist, no read data line in the log")
        for name in sorted(read_srams - set(count["srams"])):
            errors.append(f"SRAM {name}: read data in the log, not in the netlist")
    return errors, (banks, count, log, cycles)


# REPORT

def table(header, rows, formats):
    widths = [max(len(header[k]), *(len(row[k]) for row in rows)) if rows else len(header[k])
              for k in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [cell.ljust(widths[k]) if formats[k] == "<" else cell.rjust(widths[k])
                 for k, cell in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def report(args, banks, count, log, cycles):
    out = []
    out.append("ACTIVITY OF THE WORKLOAD RUN")
    out.append(f"source        {args.source}")
    out.append(f"log           {args.log}")
    out.append(f"bank list     {args.banks}")
    out.append(f"netlist       {count['netlist']}")
    out.append(f"core cycles   {cycles} (the bench counts {log['figures'].get('cycles', 'none')})")
    out.append("")

    out.append("SRAM CHIP ENABLES")
    rows = []
    for name in sorted(log["srams"]):
        kind, total, enabled, writes = log["srams"][name]
        rows.append([name, kind, str(enabled), f"{duty(enabled, total):.4f}", str(writes),
                     f"{duty(writes, total):.4f}"])
    out += table(["instance", "macro", "ce cycles", "ce duty", "writes", "write duty"], rows,
                 "<<>>>>")
    out.append("")

    out.append("SRAM READ DATA")
    out.append("Counts are summed over the bits of each macro's read data. Toggles change between known")
    out.append("values, and unknown counts a bit once whenever it becomes or stops being unknown, by the")
    out.append("macro model's rule. Two-state counts what the two-state bench saw, the simulator's stand-in")
    out.append("for unknown included. Changes per bit are per core cycle.")
    rows = []
    buses = {}
    for name in sorted(log["reads"]):
        kind, bits, edges, toggles, unknown, two_state = log["reads"][name]
        bus = buses.setdefault(unit_of(name), [0, 0, 0, 0])
        for k, value in enumerate((bits, toggles, unknown, two_state)):
            bus[k] += value
        rows.append([name, kind, str(edges), str(toggles), str(unknown),
                     f"{duty(unknown, toggles + unknown):.3f}", str(two_state),
                     f"{duty(toggles + unknown, bits * cycles):.4f}"])
    out += table(["instance", "macro", "edges", "toggles", "unknown", "unknown share", "two-state",
                  "changes per bit"], rows, "<<>>>>>>")
    out.append("")
    rows = []
    for unit in sorted(buses):
        bits, toggles, unknown, two_state = buses[unit]
        rows.append([unit, str(bits), str(toggles), str(unknown), str(toggles + unknown),
                     f"{100 * duty(unknown, toggles + unknown):.1f}", str(two_state)])
    out += table(["read bus of", "bits", "toggles", "unknown", "all changes", "unknown %", "two-state"], rows,
                 "<>>>>>>")
    out.append("")

    out.append("CLOCK GATE ENABLES")
    rows = []
    for name in sorted(log["gates"]):
        total, opened = log["gates"][name]
        flops = count["gates"].get(name)
        rows.append([name, str(opened), f"{duty(opened, total):.4f}",
                     str(flops) if flops is not None else "-",
                     f"{flops * duty(opened, total):.1f}" if flops is not None else "-"])
    out += table(["instance", "open cycles", "open duty", "flops", "flop clocks/cycle"], rows, "<>>>>")
    inferred = sorted(set(count["gates"]) - set(log["gates"]))
    if inferred:
        out.append("gates in the netlist only: " + ", ".join(inferred))
    out.append("")

    out.append("FLOPS BEHIND A CLOCK GATE IN THE NETLIST")
    rows = []
    for unit in sorted(count["units"]):
        flops, gated = count["units"][unit]
        rows.append([unit, str(flops), str(gated), f"{duty(gated, flops):.3f}"])
    total, gated = count["flops"]
    rows.append(["all", str(total), str(gated), f"{duty(gated, total):.3f}"])
    out += table(["unit", "flops", "gated", "share"], rows, "<>>>")
    out.append("")

    out.append("REGISTER BANKS")
    out.append("Duties are of the bank's clock edges. Unneeded is the share of loads whose value is never")
    out.append("used, and idle clocks are the flop clock edges per core cycle that load no needed value.")
    rows = []
    idle_total = 0.0
    for bank in banks:
        edges, clocked, loads, needs = log["banks"][bank["bank"]]
        if "gate" in bank:
            flop_clocks = clocked * bank["width"]
        else:
            flop_clocks = edges * bank["flops"]
        idle = duty(flop_clocks - needs * bank["width"], cycles)
        idle_total += idle
        rows.append([bank["bank"], str(bank["flops"]), str(bank["width"]),
                     "gated" if "gate" in bank else bank["clock"].split(".")[-1],
                     f"{duty(loads, edges):.4f}", f"{duty(needs, edges):.4f}",
                     f"{duty(loads - needs, loads):.3f}", f"{duty(edges - loads, edges):.3f}"
                     if "gate" not in bank else "-", f"{idle:.1f}"])
    out += table(["bank", "flops", "width", "clock", "load", "need", "unneeded", "hold", "idle clocks"],
                 rows, "<>><>>>>>")
    out.append(f"idle flop clocks per cycle in the listed banks: {idle_total:.1f}")
    return "\n".join(out)


# COMMANDS

def main():
    parser = argparse.ArgumentParser(description="Activity report of the workload run.")
    commands = parser.add_subparsers(dest="command", required=True)

    probe = commands.add_parser("probe", help="write the bank probe from a bank list")
    probe.add_argument("--banks", required=True)
    probe.add_argument("--out", required=True)

    netlist = commands.add_parser("netlist", help="count flops by unit and behind clock gates")
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--banks", required=True)
    netlist.add_argument("--out", required=True)

    result = commands.add_parser("report", help="check the simulation log and print the tables")
    result.add_argument("--log", required=True)
    result.add_argument("--count", required=True)
    result.add_argument("--banks", required=True)
    result.add_argument("--probe", help="bank probe written for this run")
    result.add_argument("--build-log", help="log of the bench build")
    result.add_argument("--source", default="-")
    args = parser.parse_args()

    try:
        if args.command == "probe":
            write_probe(read_banks(args.banks), args.out)
        elif args.command == "netlist":
            text = count_netlist(args.netlist, read_banks(args.banks))
            with open(args.out, "w") as handle:
                handle.write(text)
        else:
            errors, data = check(args)
            if errors:
                for error in errors:
                    print(f"ACTIVITY ERROR: {error}")
                print(f"activity report: FAIL ({len(errors)} error{'' if len(errors) == 1 else 's'})")
                return 1
            print(report(args, *data))
            print("activity report: PASS")
    except Failure as failure:
        print(f"ACTIVITY ERROR: {failure}")
        print(f"activity {args.command}: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
