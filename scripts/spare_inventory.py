#!/usr/bin/env python3
# ============================================================================
# spare_inventory.py : spare cells of a level, inventory and plan check
# ============================================================================
"""Lists the spare cells of a placed or routed level (DEF) and, with
--check, holds them to the spare plan. Exit status 1 when the plan is
missed, 2 when the script cannot run."""

import argparse
import csv
import gzip
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SPARE_NAME = re.compile(r"^spare_c(\d+)_(.+)$")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP", "TIE")
FLOP_PREFIXES = ("DFF", "SDF", "ASYNC_DFF")
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                    "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

# Plan limits
MIN_SHARE_PCT = 1.0
MIN_FLOP_SHARE = 0.1
MAX_DISTANCE_UM = 25.0


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_lef(paths):
    """Size, class and signal pins (direction, use) of every LEF macro."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name, pin = words[1], None
                masters[name] = {"width": 0.0, "height": 0.0, "class": "CORE", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and words[1:2] == [name]:
                name = pin = None
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif pin and words[0] in ("DIRECTION", "USE") and len(words) > 1:
                masters[name]["pins"][pin][words[0].lower()] = words[1]
            elif not pin and words[0] == "SIZE" and len(words) >= 4:
                masters[name]["width"], masters[name]["height"] = float(words[1]), float(words[3])
            elif not pin and words[0] == "CLASS" and len(words) > 1:
                masters[name]["class"] = words[1]
    return masters


def plain(name):
    return name.replace("\\", "")


def statements(lines):
    """DEF statements of one section, each joined up to its ';'."""
    current = []
    for line in lines:
        current.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []


def read_def(path):
    """Units, components and the nets that touch a spare, from a DEF. Every
    net is scanned, since a spare that an ECO uses shares its nets with
    other cells."""
    opener = gzip.open if str(path).endswith(".gz") else open
    units = None
    components = []
    nets = {}
    pins_of = defaultdict(dict)
    with opener(path, "rt", errors="replace") as handle:
        section = None
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif text.startswith("COMPONENTS "):
                    section = "components"
                    body = []
                elif text.startswith("NETS "):
                    section = "nets"
                    net = None
                    connecting = False
                continue

            if section == "components":
                if text.startswith("END COMPONENTS"):
                    components = [component for component in map(parse_component, statements(body)) if component]
                    section = None
                else:
                    body.append(text)
                continue

            # Nets: the connections stand between the name and the first '+'
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                words = text.split()
                net = {"name": plain(words[1]), "pins": []}
                text = " ".join(words[2:])
                connecting = True
            if connecting and net is not None:
                head = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                    net["pins"].append((plain(instance), pin))
                if len(head) > 1:
                    connecting = False
                    keep = any(SPARE_NAME.match(instance) for instance, _ in net["pins"])
                    if keep or SPARE_NAME.match(net["name"]):
                        nets[net["name"]] = net["pins"]
                        for instance, pin in net["pins"]:
                            if SPARE_NAME.match(instance):
                                pins_of[instance][pin] = net["name"]
    if units is None:
        raise ValueError(f"{path} has no UNITS DISTANCE MICRONS")
    if not components:
        raise ValueError(f"{path} has no COMPONENTS")
    for component in components:
        component["x"] = component["x"] / units if component["x"] is not None else None
        component["y"] = component["y"] / units if component["y"] is not None else None
    return components, nets, pins_of


def parse_component(statement):
    match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
    if not match:
        return None
    name, master, rest = match.groups()
    place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
    return {"name": plain(name), "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": DEF_ORIENTATIONS.get(place.group(4), place.group(4)) if place else None}


# ----------------------------------------------------------------------------
# Spares and their use
# ----------------------------------------------------------------------------
def kind_of(master):
    if master.startswith("TIE"):
        return "tie"
    if master.startswith(FLOP_PREFIXES):
        return "flop"
    return "gate"


def box_of(component, masters):
    size = masters[component["master"]]
    width, height = size["width"], size["height"]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def spare_table(components, nets, pins_of, masters):
    """One row per spare: instance, master, kind, cluster, place, status,
    use, and the faults of its naming and ties."""
    rows = []
    for component in components:
        match = SPARE_NAME.match(component["name"])
        if not match:
            continue
        cluster, tail = int(match.group(1)), match.group(2)
        master = component["master"]
        kind = kind_of(master)
        expected = {"tie": "tiehi" if master.startswith("TIEHI") else "tielo",
                    "flop": r"ff\d+", "gate": r"\d+"}[kind]
        row = {"instance": component["name"], "cell": master, "kind": kind, "cluster": cluster,
               "x": component["x"], "y": component["y"], "status": component["status"],
               "used": False, "drives": "", "faults": []}
        if not re.fullmatch(expected, tail):
            row["faults"].append(f"name does not follow the {kind} convention")
        if master not in masters:
            row["faults"].append(f"master {master} has no LEF")
            rows.append(row)
            continue
        connected = pins_of.get(component["name"], {})
        own_ties = {f"spare_c{cluster}_lo", f"spare_c{cluster}_hi"}
        inputs_off_ties = []
        floating = []
        other_ties = []
        for pin, info in masters[master]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = connected.get(pin)
            if info["direction"] == "OUTPUT":
                loads = [p for p in nets.get(net, []) if p != (component["name"], pin)] if net else []
                if kind == "tie" and net == f"spare_c{cluster}_{tail[3:]}":
                    continue
                if loads:
                    row["used"] = True
                    row["drives"] = net
                continue
            if info["use"] == "CLOCK":
                if net is None:
                    row["faults"].append(f"clock pin {pin} is on no net")
                continue
            if net is None:
                floating.append(pin)
            elif net in own_ties:
                pass
            elif re.fullmatch(r"spare_c\d+_(lo|hi)", net):
                other_ties.append(f"{pin} on {net}")
            else:
                inputs_off_ties.append(pin)
        if inputs_off_ties:
            row["used"] = True
        # A floating input is a fault in a used spare too
        if floating:
            row["faults"].append(f"input {', '.join(floating)} on no net")
        if other_ties and not row["used"]:
            row["faults"].append(f"tied to another cluster: {', '.join(other_ties)}")
        rows.append(row)
    return sorted(rows, key=lambda row: (row["cluster"], row["kind"], row["instance"]))


def tie_faults(rows, nets):
    """Tie nets that a spare reads without their cluster's tie cell on them."""
    faults = []
    drivers = {"lo": ("tielo", "L"), "hi": ("tiehi", "H")}
    read = sorted({net for row in rows if row["kind"] != "tie"
                   for net in [f"spare_c{row['cluster']}_lo", f"spare_c{row['cluster']}_hi"]
                   if any(p[0] == row["instance"] for p in nets.get(net, []))})
    for net in read:
        cluster, level = re.fullmatch(r"spare_c(\d+)_(lo|hi)", net).groups()
        cell, pin = drivers[level]
        if (f"spare_c{cluster}_{cell}", pin) not in nets[net]:
            faults.append(f"tie net {net} is not driven by spare_c{cluster}_{cell}/{pin}")
    return faults


# ----------------------------------------------------------------------------
# Plan check
# ----------------------------------------------------------------------------
def cluster_boxes(rows, components, masters):
    """Bounding box of the free gates and flops of each cluster. A cluster
    whose spares are all in use has none."""
    by_name = {component["name"]: component for component in components}
    boxes = {}
    for row in rows:
        if row["kind"] == "tie" or row["used"] or row["x"] is None or row["cell"] not in masters:
            continue
        box = box_of(by_name[row["instance"]], masters)
        old = boxes.get(row["cluster"])
        boxes[row["cluster"]] = box if old is None else (
            min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    return boxes


def distance(point, box):
    x, y = point
    return max(box[0] - x, 0.0, x - box[2]) + max(box[1] - y, 0.0, y - box[3])


def logic_cells(components, masters, used=frozenset()):
    """Standard cells other than free spares and physical cells, and the
    masters that no cell LEF knows (macros and partitions). A spare that an
    ECO took into use is logic. Tie cells count as physical, so the top's two
    functional TIELO cells are left out."""
    cells, macros = [], Counter()
    for component in components:
        master = component["master"]
        if SPARE_NAME.match(component["name"]) and component["name"] not in used:
            continue
        if master not in masters or masters[master]["class"] != "CORE":
            macros[master] += 1
            continue
        if master.startswith(PHYSICAL_PREFIXES):
            continue
        cells.append(component)
    return cells, macros


def check_plan(rows, components, nets, masters, min_count):
    lines, failures = [], []
    used = {row["instance"] for row in rows if row["used"]}
    cells, macros = logic_cells(components, masters, used)
    spares = [row for row in rows if row["kind"] != "tie" and not row["used"]]
    flops = [row for row in spares if row["kind"] == "flop"]
    required = max(min_count, math.ceil(MIN_SHARE_PCT / 100.0 * len(cells)))

    # Spares in use are logic now, so the plan counts only the free ones
    lines.append(f"{'logic cells':<40} {len(cells):>8}" + (f"  ({len(used)} spares in use)" if used else ""))
    if macros:
        lines.append(f"{'macros, not counted':<40} {sum(macros.values()):>8}  "
                     f"({', '.join(f'{name} {count}' for name, count in sorted(macros.items()))})")
    verdict = "pass" if len(spares) >= required else "FAIL"
    lines.append(f"{'free spares, gates and flops':<40} {len(spares):>8} >= {required:<8} {verdict}"
                 f"  ({MIN_SHARE_PCT:g}% of logic cells, at least {min_count})")
    if verdict == "FAIL":
        failures.append(f"{len(spares)} free spares, {required} required")

    share = len(flops) / len(spares) if spares else 0.0
    verdict = "pass" if spares and share >= MIN_FLOP_SHARE else "FAIL"
    lines.append(f"{'free spare flops':<40} {len(flops):>8} >= {math.ceil(MIN_FLOP_SHARE * len(spares)):<8} "
                 f"{verdict}  ({100.0 * share:.1f}% of free spares)")
    if verdict == "FAIL":
        failures.append(f"{len(flops)} of {len(spares)} free spares are flops, fewer than one in ten")

    boxes = cluster_boxes(rows, components, masters)
    lines.append(f"{'clusters with free spares':<40} {len(boxes):>8}")
    unplaced = [cell["name"] for cell in cells if cell["x"] is None]
    if unplaced:
        failures.append(f"{len(unplaced)} logic cells are unplaced, such as {unplaced[0]}")
    worst, worst_cell, worst_cluster = -1.0, None, None
    far = 0
    if boxes:
        items = list(boxes.items())
        for cell in cells:
            if cell["x"] is None:
                continue
            box = box_of(cell, masters)
            centre = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
            nearest, cluster = min((distance(centre, cluster_box), number) for number, cluster_box in items)
            if nearest > MAX_DISTANCE_UM:
                far += 1
            if nearest > worst:
                worst, worst_cell, worst_cluster = nearest, cell, cluster
    if worst_cell is None:
        lines.append(f"{'worst distance to a cluster (um)':<40} {'-':>8} <= {MAX_DISTANCE_UM:<8g} FAIL")
        failures.append("no cluster or no placed logic cell to measure")
    else:
        verdict = "pass" if worst <= MAX_DISTANCE_UM else "FAIL"
        lines.append(f"{'worst distance to a cluster (um)':<40} {worst:>8.2f} <= {MAX_DISTANCE_UM:<8g} {verdict}"
                     f"  ({worst_cell['name']} {worst_cell['master']}, cluster {worst_cluster})")
        lines.append(f"{'logic cells beyond that distance':<40} {far:>8}")
        if far:
            failures.append(f"{far} logic cells lie farther than {MAX_DISTANCE_UM:g} um from every cluster")

    faulty = [row for row in rows if row["faults"]]
    faults = tie_faults(rows, nets)
    verdict = "pass" if not faulty and not faults else "FAIL"
    lines.append(f"{'spares with tie or naming faults':<40} {len(faulty):>8} == 0        {verdict}")
    for row in faulty[:10]:
        lines.append(f"  {row['instance']} {row['cell']}: {'; '.join(row['faults'])}")
    if len(faulty) > 10:
        lines.append(f"  ... and {len(faulty) - 10} more")
    for fault in faults[:10]:
        lines.append(f"  {fault}")
    if faulty:
        failures.append(f"{len(faulty)} spares with tie or naming faults")
    if faults:
        failures.append(f"{len(faults)} tie nets without their tie cell")
    return lines, failures


# ----------------------------------------------------------------------------
# Inventory and summary
# ----------------------------------------------------------------------------
def write_inventory(rows, path, source):
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w", newline="") as handle:
        handle.write(f"# generated by scripts/spare_inventory.py from {source}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "cell", "kind", "cluster", "x_um", "y_um", "status", "used", "drives"])
        for row in rows:
            writer.writerow([row["instance"], row["cell"], row["kind"], row["cluster"],
                             "" if row["x"] is None else f"{row['x']:.3f}",
                             "" if row["y"] is None else f"{row['y']:.3f}",
                             row["status"], "yes" if row["used"] else "no", row["drives"]])


def summary(rows, level, source):
    spares = [row for row in rows if row["kind"] != "tie"]
    kinds = Counter(row["kind"] for row in rows)
    clusters = Counter(row["cluster"] for row in spares)
    lines = [f"spares of {level} in {source}", ""]
    lines.append(f"{'kind':<8} {'count':>6}")
    for kind in ("gate", "flop", "tie"):
        lines.append(f"{kind + 's':<8} {kinds[kind]:>6}")
    share = 100.0 * kinds["flop"] / len(spares) if spares else 0.0
    lines.append(f"flops are {share:.1f}% of the {len(spares)} gates and flops; ties are not counted as spares")
    if clusters:
        lines.append(f"{len(clusters)} clusters of {min(clusters.values())} to {max(clusters.values())} "
                     "gates and flops")
    used = [row for row in spares if row["used"]]
    lines.append(f"used by an ECO: {len(used)} ({sum(row['kind'] == 'flop' for row in used)} flops), "
                 f"{len(spares) - len(used)} free")
    loose = sum(row["status"] != "FIXED" for row in rows)
    if loose:
        lines.append(f"not FIXED: {loose}")
    lines.append("")
    lines.append(f"{'cell':<28} {'kind':<5} {'count':>6} {'used':>5}")
    by_cell = Counter((row["cell"], row["kind"]) for row in rows)
    used_cells = Counter(row["cell"] for row in used)
    for (cell, kind), count in sorted(by_cell.items(), key=lambda item: (item[0][1], item[0][0])):
        lines.append(f"{cell:<28} {kind:<5} {count:>6} {used_cells[cell]:>5}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--csv", help="inventory to write")
    parser.add_argument("--summary", help="summary to write, also printed")
    parser.add_argument("--check", action="store_true", help="hold the spares to the plan")
    parser.add_argument("--min-count", type=int, default=0, help="fewest spares (gates and flops) of the level")
    args = parser.parse_args()

    try:
        platform = Path(args.platform)
        lefs = [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + args.lef
        masters = read_lef(lefs)
        components, nets, pins_of = read_def(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"spare_inventory: cannot run: {error}")
        return 2

    source = f"{args.level} {Path(args.def_file).name}"
    rows = spare_table(components, nets, pins_of, masters)
    if not rows and not args.check:
        print(f"spare_inventory: cannot run: {args.def_file} holds no spare_c<k>_ cell")
        return 2

    if args.csv:
        write_inventory(rows, Path(args.csv), source)
    lines = summary(rows, args.level, source)
    if args.summary:
        Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
        Path(args.summary).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"spare_inventory: {line}" if line else "spare_inventory:")
    if not args.check:
        return 0

    lines, failures = check_plan(rows, components, nets, masters, args.min_count)
    print("spare_inventory:")
    for line in lines:
        print(f"spare_inventory: {line}")
    for failure in failures:
        print(f"spare_inventory: FAIL {failure}")
    if failures:
        return 1
    print(f"spare_inventory: {args.level} passes the spare plan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
