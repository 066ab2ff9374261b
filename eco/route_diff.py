#!/usr/bin/env python3
"""Compares two routed DEFs of one design and fails where wiring changed outside the given nets."""
import argparse
import re
import sys


def sections(path):
    """The DEF's sections, and each regular net's statement by name."""
    text = open(path).read()
    found = {}
    for name in ("DIEAREA", "ROW", "TRACKS", "VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name in ("DIEAREA", "ROW", "TRACKS"):
            found[name] = "\n".join(line for line in text.splitlines() if line.startswith(name + " "))
            continue
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
        if not match:
            sys.exit(f"{path}: no {name} section")
        found[name] = match.group(1)
    nets = {}
    for statement in found["NETS"].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            sys.exit(f"{path}: cannot parse the net statement '{statement.strip()[:80]}'")
        nets[words[1]] = " ".join(words)
    return found, nets


def layers(statement):
    """Routing layers and vias named in a net's wiring."""
    wiring = statement.split("+ ROUTED", 1)[1] if "+ ROUTED" in statement else ""
    used = set(re.findall(r"(?:ROUTED|NEW) (\w+)", wiring))
    used |= set(re.findall(r"\) (VIA\w+|\w+_via\w*)", wiring))
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--report", required=True, help="the ECO stage's report, whose 'nets touched' lines list the nets")
    arguments = parser.parse_args()

    touched = set()
    lines = open(arguments.report).read().splitlines()
    for number, line in enumerate(lines):
        if line.startswith("nets touched "):
            count = int(line.split()[2])
            touched = {entry.split()[0] for entry in lines[number + 1:number + 1 + count]}
            if len(touched) != count:
                sys.exit(f"{arguments.report}: {count} touched nets announced, {len(touched)} listed")
    if not touched:
        sys.exit(f"{arguments.report}: no 'nets touched' list")

    old, old_nets = sections(arguments.old)
    new, new_nets = sections(arguments.new)
    failed = False
    for name in ("DIEAREA", "ROW", "TRACKS", "VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
        same = old[name] == new[name]
        print(f"{name.lower():12} {'same' if same else 'DIFFERENT'}")
        failed |= not same

    changed = sorted(name for name in set(old_nets) | set(new_nets) if old_nets.get(name) != new_nets.get(name))
    stray = [name for name in changed if name not in touched]
    print(f"nets changed {len(changed)}, touched {len(touched)}, changed outside the touched nets {len(stray)}")
    used = set()
    for name in changed:
        before = layers(old_nets.get(name, ""))
        after = layers(new_nets.get(name, ""))
        used |= before | after
        mark = "" if name in touched else "  NOT TOUCHED"
        print(f"  {name}: {' '.join(sorted(before)) or '-'} -> {' '.join(sorted(after)) or '-'}{mark}")
    print(f"layers and vias in the changed nets' old or new wiring: {' '.join(sorted(used))}")
    missing = sorted(touched - set(new_nets))
    if missing:
        print(f"touched nets missing from {arguments.new}: {' '.join(missing)}")
    if stray or missing or failed:
        print("ROUTE DIFF FAIL")
        sys.exit(1)
    print("ROUTE DIFF PASS")


if __name__ == "__main__":
    main()
