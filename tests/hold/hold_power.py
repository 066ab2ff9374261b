#!/usr/bin/env python3
import collections
import math
import re
import sys

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
BUFFER_COLUMNS = ["buffer", "cell", "stage", "launch", "capture", "pin"]
HOLD_BUFFER = re.compile(r"^hold\d+$")
STAGES = {"tree": "clock tree", "route": "global route"}


def fail(message):
    print(f"hold_power: {message}", file=sys.stderr)
    sys.exit(1)


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            fail(f"{path}:1: the header reads {' '.join(header)}, expected {' '.join(POWER_COLUMNS)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(POWER_COLUMNS)}")
            values = []
            for column, text in zip(POWER_COLUMNS[2:], fields[2:]):
                try:
                    value = float(text)
                except ValueError:
                    value = math.nan
                if not math.isfinite(value) or value < 0:
                    fail(f"{path}:{number}: {column} '{text}' is not a power")
                values.append(value)
            power[fields[0]] = (fields[1], values)
    if not power:
        fail(f"{path}: no rows")
    return power


def read_buffers(path):
    buffers = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:len(BUFFER_COLUMNS)] != BUFFER_COLUMNS:
            fail(f"{path}:1: the header reads {' '.join(header)}, expected it to begin {' '.join(BUFFER_COLUMNS)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            row = dict(zip(header, fields))
            if row["stage"] not in STAGES:
                fail(f"{path}:{number}: stage '{row['stage']}' is neither tree nor route")
            buffers.append(row)
    if not buffers:
        fail(f"{path}: no hold buffers")
    return buffers


def main():
    if len(sys.argv) != 3:
        fail("usage: hold_power.py HOLD_BUFFERS.tsv INSTANCES.tsv")
    buffer_path, power_path = sys.argv[1:]
    buffers = read_buffers(buffer_path)
    power = read_power(power_path)

    # The list and the table must come from one database: the same buffers on the same cells.
    listed = {row["buffer"] for row in buffers}
    for row in buffers:
        if row["buffer"] not in power:
            fail(f"{row['buffer']} of {buffer_path} is not in {power_path}")
        if power[row["buffer"]][0] != row["cell"]:
            fail(f"{row['buffer']} is a {row['cell']} in {buffer_path} but a {power[row['buffer']][0]} in {power_path}")
    unlisted = sorted(name for name in power if HOLD_BUFFER.match(name) and name not in listed)
    if unlisted:
        fail(f"{power_path} has {len(unlisted)} hold buffers that {buffer_path} does not list, such as {unlisted[0]}")

    design_total = sum(values[3] for _, values in power.values())
    by_stage = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_pin = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_group = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for row in buffers:
        values = power[row["buffer"]][1]
        for key, table in ((STAGES[row["stage"]], by_stage), (row["pin"], by_pin),
                           ((row["launch"], row["capture"]), by_group), ("all", by_stage)):
            entry = table[key]
            entry[0] += 1
            for index in range(4):
                entry[index + 1] += values[index]

    def line(name, entry, width):
        count, internal, switching, leakage, total = entry
        return (f"{name:<{width}} {count:7d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} "
                f"{leakage * 1e6:9.2f} {total * 1e3:9.3f}")

    print(f"hold buffer power from {power_path}")
    heading = f"{'buffers':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}"
    print(f"{'stage':<14} {heading}")
    print(f"{'':<14} {'':>7} {'mW':>9} {'mW':>9} {'uW':>9} {'mW':>9}")
    for stage in ("clock tree", "global route", "all"):
        print(line(stage, by_stage[stage], 14))
    total = by_stage["all"][4]
    print(f"share of the block's {design_total * 1e3:.3f} mW: {100 * total / design_total:.2f}%")
    print(f"\n{'pin':<14} {heading}")
    for pin, entry in sorted(by_pin.items(), key=lambda item: -item[1][4]):
        print(line(pin, entry, 14))
    print(f"\n{'launch, capture':<86} {heading}")
    for (launch, capture), entry in sorted(by_group.items(), key=lambda item: -item[1][4])[:10]:
        print(line(f"{launch}, {capture}", entry, 86))


if __name__ == "__main__":
    main()
