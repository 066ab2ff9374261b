#!/usr/bin/env python3
"""Picks the spare cells that carry the gates of a metal-only ECO and writes their table."""
import argparse
import csv
import math
import re
import sys

# FORMS
# Each function maps to the spare masters that can carry it, in order of preference, and to
# the master's input pins in the order of the gate's inputs. Pins left out stay on the tie-low
# net: an AOI21 or OAI21 with one input low is a NAND2, an AO22 with one pair low an AND2.
FORMS = {
    "INV": [("INVx2", ["A"]), ("INVx1", ["A"])],
    "BUF": [("BUFx2", ["A"])],
    "NAND2": [("NAND2x2", ["A", "B"]), ("NAND2x1", ["A", "B"]), ("AOI21x1", ["A1", "A2"]),
              ("OAI21x1", ["A1", "B"])],
    "NOR2": [("NOR2x2", ["A", "B"]), ("NOR2x1", ["A", "B"])],
    "AND2": [("AO22x2", ["A1", "A2"]), ("AO22x1", ["A1", "A2"])],
    "OAI21": [("OAI21x1", ["A1", "A2", "B"])],
    "AOI21": [("AOI21x1", ["A1", "A2", "B"])],
}


def read_logic(path):
    gates, moves = [], []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "move" and len(words) == 4:
            moves.append({"instance": words[1], "pin": words[2], "net": words[3]})
        elif len(words) >= 4 and words[1] in FORMS:
            gates.append({"name": words[0], "function": words[1], "output": words[2], "inputs": words[3:]})
        else:
            sys.exit(f"{path}:{number}: cannot parse '{line.strip()}'")
        if words[0] != "move" and len(words[3:]) != len(FORMS[words[1]][0][1]):
            sys.exit(f"{path}:{number}: {words[1]} takes {len(FORMS[words[1]][0][1])} inputs")
    return gates, moves


def read_def(path):
    """Places of all components in um, and the instances and pins of every net."""
    places, nets = {}, {}
    section = None
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for statement in text.split(";"):
        words = statement.split()
        while words[:1] == ["END"]:
            section = None
            words = words[2:]
        if words[:1] and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
            words = words[2:]
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if match:
                places[words[1].replace("\\", "")] = (int(match.group(1)) / scale, int(match.group(2)) / scale)
        elif section == "NETS":
            name = words[1].replace("\\", "")
            body = statement.split("+", 1)[0]
            nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
    return places, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logic", required=True)
    parser.add_argument("--spares", required=True, help="the layout's spare table")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the ECO starts from")
    parser.add_argument("--registers", required=True, help="pattern of the registers that the change serves")
    arguments = parser.parse_args()

    gates, moves = read_logic(arguments.logic)
    places, nets = read_def(arguments.def_file)

    rows = [row for row in csv.reader(line for line in open(arguments.spares) if not line.startswith("#"))]
    header = rows[0]
    spares = [dict(zip(header, row)) for row in rows[1:]]
    for spare in spares:
        if spare["instance"] not in places:
            sys.exit(f"spare {spare['instance']} is not in {arguments.def_file}")
        spare["x"], spare["y"] = places[spare["instance"]]

    # ANCHOR
    # The gates go to the group nearest the cells on the existing nets that the change reads or
    # drives, and spill to the next group when one runs short of a form.
    produced = {gate["output"] for gate in gates}
    touched = set()
    for gate in gates:
        for net in gate["inputs"]:
            if net not in produced:
                if net not in nets:
                    sys.exit(f"net {net} is not in {arguments.def_file}")
                touched.update(inst for inst, pin in nets[net] if inst != "PIN")
    touched.update(move["instance"] for move in moves)
    points = [places[inst] for inst in touched if not inst.startswith("spare_")]
    anchor = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
    registers = [place for inst, place in places.items() if re.fullmatch(arguments.registers, inst)]
    if not registers:
        sys.exit(f"no register matches {arguments.registers}")
    centre = (sum(x for x, y in registers) / len(registers), sum(y for x, y in registers) / len(registers))

    groups = {}
    for spare in spares:
        groups.setdefault(spare["group"], []).append(spare)
    order = sorted(groups, key=lambda group: (math.dist(anchor, (sum(s["x"] for s in groups[group]) / len(groups[group]),
                                                                  sum(s["y"] for s in groups[group]) / len(groups[group]))), group))

    # ASSIGNMENT
    # Gates with the fewest forms choose first, so that a spare that can serve only one of
    # them is not taken by a gate that has others.
    taken = set()
    chosen = {}
    for gate in sorted(gates, key=lambda gate: (len(FORMS[gate["function"]]), gates.index(gate))):
        for group in order:
            pick = None
            for master, pins in FORMS[gate["function"]]:
                free = [s for s in groups[group] if s["master"].startswith(master + "_") and s["instance"] not in taken]
                if free:
                    pick = (sorted(free, key=lambda s: s["instance"])[0], pins)
                    break
            if pick:
                break
        if not pick:
            sys.exit(f"no spare is left for {gate['name']} ({gate['function']})")
        taken.add(pick[0]["instance"])
        chosen[gate["name"]] = pick

    # TABLE
    print("# generated by eco/eco2_spares.py from eco/eco2_logic.txt, flow/spares.csv and the routed 1.2 DEF;")
    print(f"# rerun: python3 eco/eco2_spares.py --logic eco/eco2_logic.txt --spares flow/spares.csv "
          f"--def build/1g1/pd/8_final.def --registers '{arguments.registers}' > eco/eco2_spares.csv")
    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(["instance", "master", "group", "role", "function", "x_um", "y_um", "counter_distance_um", "pins"])
    for gate in gates:
        spare, pins = chosen[gate["name"]]
        connections = [f"{pin}={net}" for pin, net in zip(pins, gate["inputs"])] + [f"Y={gate['output']}"]
        writer.writerow([spare["instance"], spare["master"], spare["group"], gate["name"], gate["function"],
                         f"{spare['x']:.3f}", f"{spare['y']:.3f}", f"{math.dist(centre, (spare['x'], spare['y'])):.1f}",
                         " ".join(connections)])

    # ESTIMATES
    # Half-perimeter wire length of every net that the change creates or extends, from cell
    # origins, on standard error so that the table stays clean.
    ends = {}
    for gate in gates:
        spare = chosen[gate["name"]][0]
        for net in gate["inputs"] + [gate["output"]]:
            ends.setdefault(net, set()).add((spare["x"], spare["y"]))
    for move in moves:
        ends.setdefault(move["net"], set()).add(places[move["instance"]])
    for net, points in sorted(ends.items()):
        if net in nets:
            points = points | {places[inst] for inst, pin in nets[net] if inst in places}
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        print(f"net {net}: half-perimeter {max(xs) - min(xs) + max(ys) - min(ys):.1f} um over {len(points)} cells",
              file=sys.stderr)
    print(f"anchor ({anchor[0]:.1f}, {anchor[1]:.1f}) um, counter registers' centre ({centre[0]:.1f}, {centre[1]:.1f}) um, "
          f"groups in order {' '.join(order[:3])}", file=sys.stderr)


if __name__ == "__main__":
    main()
