#!/usr/bin/env python3
# ============================================================================
# eco_route_check.py : route violations of a metal-only ECO
# ============================================================================
"""Reads the router's violation report of the changed nets. With none left
it passes. Otherwise it takes, for each violation, the spare that the patch
connected to one of its nets nearest the violation. Where two symmetric
inputs of that spare carry the violating nets, they first trade them in the
next patch, then the patch serves the gate with one of them tied, and only
then is the spare added to the list that the next patch leaves out. It then fails, so that the stage runs again.
It also fails when no spare can be named, or when the report cannot be
read."""

import argparse
import json
import re
import sys
from pathlib import Path

VIOLATION = re.compile(r"^violation type: (\S.*?)\s*$")
SOURCES = re.compile(r"^\s+srcs: (.*)$")
BOX = re.compile(r"^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
SPARE = re.compile(r"^spare_c\d+_(\d+|ff\d+)$")

# Inputs of a spare that may trade nets, as the patch script knows them
SYMMETRIC_PINS = {
    "AO22": [("A1", "A2"), ("B1", "B2")],
    "AO21": [("A1", "A2")],
    "OA21": [("A1", "A2")],
    "OAI21": [("A1", "A2")],
    "NAND2": [("A", "B")],
    "NOR2": [("A", "B")],
    "AND2": [("A", "B")],
    "OR2": [("A", "B")],
    "XOR2": [("A", "B")],
}


def read_report(path):
    """Violations as [type, [net names], (x, y) centre]; an unread line is an
    error, and so is a violation without its nets or place."""
    violations = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if match := VIOLATION.match(line):
            violations.append([match.group(1), [], None])
        elif (match := SOURCES.match(line)) and violations:
            violations[-1][1].extend(item[4:] for item in match.group(1).split() if item.startswith("net:"))
        elif (match := BOX.match(line)) and violations:
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            violations[-1][2] = ((x0 + x1) / 2, (y0 + y1) / 2)
        else:
            raise ValueError(f"{path}:{number}: unread line: {line.strip()}")
    for kind, nets, place in violations:
        if not nets or place is None:
            raise ValueError(f"{path}: a {kind} violation lacks its nets or its place")
    return violations


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, help="the router's violation report of the changed nets")
    parser.add_argument("--changes", required=True, help="changes.json of the patch")
    parser.add_argument("--avoid", required=True, help="list of spares that the next patch leaves out")
    parser.add_argument("--swaps", required=True, help="list of spare inputs that trade nets in the next patch")
    parser.add_argument("--remaps", required=True, help="list of spare inputs of which the next patch ties one")
    args = parser.parse_args()

    try:
        violations = read_report(args.drc)
    except (OSError, ValueError) as error:
        sys.exit(f"eco route: {error}")
    if not violations:
        print("eco route: 0 violations left on the changed nets")
        return 0

    changes = json.loads(Path(args.changes).read_text())
    places = {item["spare"]: (item["x_um"], item["y_um"]) for item in changes["spares"]}
    cells = {item["spare"]: item["cell"] for item in changes["spares"]}
    nets = {net for _kind, names, _place in violations for net in names}
    kinds = sorted({kind for kind, _names, _place in violations})
    print(f"eco route: {len(violations)} violations left ({', '.join(kinds)}) on nets {', '.join(sorted(nets))}")

    swaps_file = Path(args.swaps)
    avoid_file = Path(args.avoid)
    swaps = [line.split() for line in swaps_file.read_text().splitlines()
             if line.strip() and not line.startswith("#")] if swaps_file.exists() else []
    avoided = [line.strip() for line in avoid_file.read_text().splitlines()] if avoid_file.exists() else []
    remaps_file = Path(args.remaps)
    remaps = [line.split() for line in remaps_file.read_text().splitlines()
              if line.strip() and not line.startswith("#")] if remaps_file.exists() else []
    new_swaps = []
    new_remaps = []
    new_avoided = []
    handled = set()
    for _kind, names, (x, y) in violations:
        near = [(abs(places[item["instance"]][0] - x) + abs(places[item["instance"]][1] - y), item["instance"])
                for item in changes["connections"]
                if item["net"] in names and SPARE.match(item["instance"]) and item["instance"] in places]
        if not near:
            continue
        spare = min(near)[1]
        if spare in handled:
            continue
        handled.add(spare)
        pins = sorted(item["pin"] for item in changes["connections"]
                      if item["instance"] == spare and item["net"] in names)
        kind = re.match(r"^([A-Z]+\d*)x", cells[spare])
        pairs = SYMMETRIC_PINS.get(kind.group(1), []) if kind else []
        pair = next((list(pair) for pair in pairs if set(pair) <= set(pins)), None)
        if pair and [spare] + pair not in swaps + new_swaps:
            new_swaps.append([spare] + pair)
        elif pair and [spare] + pair not in remaps + new_remaps:
            new_remaps.append([spare] + pair)
        elif spare not in avoided + new_avoided:
            new_avoided.append(spare)

    if not new_swaps and not new_remaps and not new_avoided:
        print("eco route: every spare beside the violations was tried already, or none is on their nets")
        return 1
    if new_swaps:
        with swaps_file.open("a") as handle:
            handle.writelines(f"{' '.join(swap)}\n" for swap in new_swaps)
        print(f"eco route: {'; '.join(' '.join(swap) for swap in new_swaps)} trade nets in the next patch")
    if new_remaps:
        with remaps_file.open("a") as handle:
            handle.writelines(f"{' '.join(remap)}\n" for remap in new_remaps)
        print(f"eco route: {'; '.join(' '.join(remap) for remap in new_remaps)} keep one input tied in the next patch")
    if new_avoided:
        with avoid_file.open("a") as handle:
            handle.writelines(f"{name}\n" for name in new_avoided)
        print(f"eco route: {', '.join(new_avoided)} left out of the next patch")
    print("eco route: run the stage again")
    return 1


if __name__ == "__main__":
    sys.exit(main())
