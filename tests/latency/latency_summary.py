#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SUMMARY = re.compile(
    r"^LATENCY hits (\d+) typical (-?\d+) worst (-?\d+) best (-?\d+) bound (\d+) over (\d+) "
    r"misses (\d+) unmatched (\d+) overflow (\d+)$")
HISTOGRAM = re.compile(r"^LATENCY histogram((?: \d+:\d+)*)$")
WALKER = re.compile(r"^LATENCY walker (\d+) min (-?\d+) max (-?\d+)$")
FIGURE = re.compile(r"^FIGURE hit_latency_cycles (-?\d+)$")
EXIT = re.compile(r"^EXIT (\d+)$")


def read_log(path, faults):
    """Probe results of one run, or None where the run or its probe cannot be read."""
    if not path.is_file():
        faults.append(f"{path.name}: no log")
        return None
    lines = path.read_text(errors="replace").splitlines()
    result = {"histogram": Counter(), "walker": None, "figure": None}
    summaries = [SUMMARY.match(line) for line in lines if line.startswith("LATENCY hits")]
    histograms = [HISTOGRAM.match(line) for line in lines if line.startswith("LATENCY histogram")]
    walkers = [WALKER.match(line) for line in lines if line.startswith("LATENCY walker")]
    exits = [EXIT.match(line) for line in lines if line.startswith("EXIT")]

    if len(exits) != 1 or not exits[0] or exits[0].group(1) != "0":
        faults.append(f"{path.name}: the simulator did not exit with 0")
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line or "%Error" in line for line in lines):
        faults.append(f"{path.name}: the bench did not pass")
    if len(summaries) != 1 or not summaries[0] or len(histograms) != 1 or not histograms[0] \
            or len(walkers) != 1 or not walkers[0]:
        faults.append(f"{path.name}: no readable probe result")
        return None

    hits, typical, worst, best, bound, over, misses, unmatched, overflow = map(int, summaries[0].groups())
    for entry in histograms[0].group(1).split():
        latency, count = entry.split(":")
        result["histogram"][int(latency)] += int(count)
    if sum(result["histogram"].values()) != hits:
        faults.append(f"{path.name}: histogram does not add up to {hits} hits")
    if over:
        faults.append(f"{path.name}: {over} hits above the bound of {bound}")
    if unmatched:
        faults.append(f"{path.name}: {unmatched} setups with no lookup")
    if overflow:
        faults.append(f"{path.name}: {overflow} lookups beyond the probe's depth")
    samples, walker_min, walker_max = map(int, walkers[0].groups())
    if samples:
        result["walker"] = (walker_min, walker_max)
    for line in lines:
        match = FIGURE.match(line)
        if match:
            result["figure"] = int(match.group(1))
    result["bound"] = bound
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("logs", nargs="+", type=Path)
    arguments = parser.parse_args()

    faults = []
    results = [read_log(path, faults) for path in arguments.logs]
    histogram = Counter()
    walker = []
    figures = []
    bounds = set()
    for result in results:
        if result is None:
            continue
        histogram += result["histogram"]
        if result["walker"]:
            walker.extend(result["walker"])
        if result["figure"] is not None:
            figures.append(result["figure"])
        bounds.add(result["bound"])

    hits = sum(histogram.values())
    if hits == 0:
        faults.append("no hit seen")
    typical = max(histogram, key=lambda latency: (histogram[latency], -latency)) if hits else "-"
    worst = max(histogram) if hits else "-"
    walker_text = f"{min(walker)} to {max(walker)}" if walker else "-"
    figure_text = str(max(figures)) if figures else "-"
    bound_text = "/".join(str(bound) for bound in sorted(bounds)) or "-"
    status = "FAIL" if faults else "PASS"
    print(f"{arguments.label:<22} hits {hits:>5}  typical {typical}  worst {worst}  bound {bound_text}  "
          f"walker W {walker_text}  bench figure {figure_text}  {status}")
    for fault in faults:
        print(f"  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
