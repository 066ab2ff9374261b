#!/usr/bin/env python3
import re
import sys

CHAINS = 12
MAX_STEPS = 4000
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
REPORT = re.compile(r"chain\s+(\d+):\s+(\d+) flops, (\d+) lockup latch")


def read_netlist(path):
    text = open(path).read()
    drivers = {}
    flop_count = 0
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        if cell.startswith("SDFH") and not name.startswith("spare_"):
            flop_count += 1
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, name, pins)
    aliases = {left: right for left, right in ASSIGN.findall(text)}
    return drivers, aliases, flop_count


def trace(chain, drivers, aliases):
    net = aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
    start = f"scan_in[{chain}]"
    flops = []
    latches = 0
    inverters = 0
    for _ in range(MAX_STEPS):
        if net == start:
            return flops, latches, inverters, None
        if net not in drivers:
            return flops, latches, inverters, f"net {net} has no driver"
        cell, name, pins = drivers[net]
        if cell.startswith("SDFH"):
            flops.append(name)
            net = pins.get("SI")
        elif cell.startswith("DLL"):
            latches += 1
            net = pins.get("D")
        elif cell.startswith(("BUF", "HB1", "HB2", "HB3", "HB4")):
            net = pins.get("A")
        elif cell.startswith(("INV", "CKINVDC")):
            inverters += 1
            net = pins.get("A")
        else:
            return flops, latches, inverters, f"{cell} {name} on the path"
        if net is None:
            return flops, latches, inverters, f"{cell} {name} has its chain input open"
    return flops, latches, inverters, f"no end after {MAX_STEPS} steps"


def main():
    netlist, report_path, plusargs_path = sys.argv[1:4]
    drivers, aliases, flop_count = read_netlist(netlist)

    reported = {}
    for line in open(report_path):
        match = REPORT.match(line)
        if match:
            reported[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if sorted(reported) != list(range(CHAINS)):
        print(f"FAIL: the chain report lists chains {sorted(reported)}")
        return 1

    failed = 0
    seen = set()
    words = []
    # Every SDFH inverts, since it has only QN.
    print("chain  flops  latches  inverters  inversions  report  result")
    for chain in range(CHAINS):
        flops, latches, inverters, problem = trace(chain, drivers, aliases)
        inversions = len(flops) + inverters
        report_flops, report_latches = reported[chain]
        if problem is None and (len(flops), latches) != (report_flops, report_latches):
            problem = f"the report gives {report_flops} flops and {report_latches} latches"
        if problem is None and seen.intersection(flops):
            problem = "shares flops with another chain"
        seen.update(flops)
        result = "pass" if problem is None else f"FAIL: {problem}"
        print(f"{chain:5d}  {len(flops):5d}  {latches:7d}  {inverters:9d}  {inversions:10d}  {report_flops:6d}  {result}")
        if problem is not None:
            failed += 1
        words.append(f"+length{chain}={report_flops} +inversions{chain}={inversions}")

    if len(seen) != flop_count:
        print(f"FAIL: the chains hold {len(seen)} of the netlist's {flop_count} scan flops")
        failed += 1
    else:
        print(f"every one of the {flop_count} scan flops is on exactly one chain")

    with open(plusargs_path, "w") as out:
        out.write("\n".join(words) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
