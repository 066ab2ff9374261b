#!/usr/bin/env python3
"""Power of each measure's cells in two sign-off runs, from their per-instance tables."""
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
SRAM_GROUPS = [("tag SRAMs", "u_tag_lookup.u_tag"), ("data SRAMs", "u_data_store.u_data"),
               ("fill SRAMs", "u_fill_buffer.u_fill")]


def fail(message):
    sys.stderr.write(f"measure_power: {message}\n")
    sys.exit(1)


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}:1: the header is {' '.join(header)}, expected {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            try:
                total = float(fields[5])
            except ValueError:
                fail(f"{path}:{number}: total_w '{fields[5]}' is not a number")
            if not total >= 0.0:
                fail(f"{path}:{number}: total_w '{fields[5]}' is not a power")
            rows.append((fields[0], fields[1], total * 1e3))
    if not rows:
        fail(f"{path}: no instance")
    return rows


def read_banks(path):
    banks = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split(None, 1)
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "bank":
                banks.append({"name": words[1].strip(), "line": number})
            elif words[0] in ("flops", "cells") and banks:
                banks[-1][words[0]] = words[1].strip()
    for bank in banks:
        if "flops" not in bank or "cells" not in bank:
            fail(f"{path}:{bank['line']}: bank {bank['name']} has no flops or cells line")
    return banks


def group(rows, banks, path):
    power = {}
    counts = {bank["name"]: 0 for bank in banks}
    patterns = [(bank["name"], re.compile(bank["cells"])) for bank in banks]
    for instance, cell, total in rows:
        if cell.startswith("fakeram"):
            key = next((name for name, prefix in SRAM_GROUPS if instance.startswith(prefix)), None)
            if key is None:
                fail(f"{path}: macro {instance} belongs to no SRAM group")
        elif cell.startswith("ICG"):
            key = "clock gates"
        elif re.match(r"^clk(buf|load)", instance) or "_clkbuf" in instance:
            key = "clock tree"
        elif REGISTER.match(cell):
            key = next((name for name, pattern in patterns if pattern.search(instance)), "other registers")
            if key in counts:
                counts[key] += 1
        else:
            key = "logic, repair and spares"
        power[key] = power.get(key, 0.0) + total
    for bank in banks:
        if counts[bank["name"]] != int(bank["flops"]):
            fail(f"{path}: bank {bank['name']} has {counts[bank['name']]} flops in the table, "
                 f"its list says {bank['flops']}")
    return power


def main():
    if len(sys.argv) != 5:
        fail("usage: measure_power.py BASE_INSTANCES BASE_BANKS NEW_INSTANCES NEW_BANKS")
    base_path, base_banks_path, new_path, new_banks_path = sys.argv[1:]
    base_banks = read_banks(base_banks_path)
    new_banks = read_banks(new_banks_path)
    if [bank["name"] for bank in base_banks] != [bank["name"] for bank in new_banks]:
        fail("the two bank lists do not name the same banks in the same order")
    base = group(read_table(base_path), base_banks, base_path)
    new = group(read_table(new_path), new_banks, new_path)

    order = [name for name, _ in SRAM_GROUPS] + [bank["name"] for bank in base_banks] + \
        ["other registers", "clock gates", "clock tree", "logic, repair and spares"]
    print(f"base {base_path}")
    print(f"new  {new_path}")
    print(f"{'group':30s} {'base mW':>9s} {'new mW':>9s} {'saving':>9s}")
    for key in order:
        before = base.get(key, 0.0)
        after = new.get(key, 0.0)
        print(f"{key:30s} {before:9.3f} {after:9.3f} {before - after:9.3f}")
    base_total = sum(base.values())
    new_total = sum(new.values())
    cells_before = base_total - sum(base.get(name, 0.0) for name, _ in SRAM_GROUPS)
    cells_after = new_total - sum(new.get(name, 0.0) for name, _ in SRAM_GROUPS)
    print(f"{'standard cells':30s} {cells_before:9.3f} {cells_after:9.3f} {cells_before - cells_after:9.3f}")
    print(f"{'total of the tables':30s} {base_total:9.3f} {new_total:9.3f} {base_total - new_total:9.3f}")


if __name__ == "__main__":
    main()
