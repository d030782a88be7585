#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional patch of the base onto spare cells
# ============================================================================
"""Finds the compare points at which the changed design's netlist differs
from the routed base, derives the least new logic that gives each point its
new function from nets of the base, maps it onto the base's free spare
cells and writes the connections for the router. Exit status 1 when the
patch cannot be made or proved."""

import argparse
import itertools
import json
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_logic as logic  # noqa: E402

SPARE = re.compile(r"^spare_c(\d+)_(ff\d+|tielo|tiehi|\d+)$")
TIE_NET = re.compile(r"^spare_c(\d+)_(lo|hi)$")


class PatchError(Exception):
    pass


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------
class Solver:
    def __init__(self, command, folder, budget_s):
        self.command = shlex.split(command)
        self.folder = folder
        self.budget_s = budget_s
        self.calls = 0

    def solve(self, clauses, assumptions=()):
        self.calls += 1
        cnf = self.folder / "query.cnf"
        proof = self.folder / "query.proof"
        cnf.write_text(clauses.dimacs(assumptions))
        try:
            run = subprocess.run(self.command + [str(cnf), str(proof)], capture_output=True, text=True,
                                 timeout=self.budget_s)
        except subprocess.TimeoutExpired:
            return "unknown", {}
        if run.returncode == 20:
            return "unsat", {}
        if run.returncode != 10:
            return "unknown", {}
        model = {}
        for line in run.stdout.splitlines():
            if line.startswith("v "):
                for literal in line[2:].split():
                    value = int(literal)
                    if value:
                        model[abs(value)] = value > 0
        return "sat", model


def differ_clauses(left, right, inverted):
    """Clauses that hold where left differs from right (xor inverted)."""
    if inverted:
        return [[left, -right], [-left, right]]
    return [[left, right], [-left, -right]]


# ----------------------------------------------------------------------------
# Placement of the base
# ----------------------------------------------------------------------------
def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                    continue
                match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def def_unescape(name):
    return name.replace("\\", "")


def read_placement(path, sizes):
    places = {}
    ports = {}
    units = 1000.0
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("PINS "):
                section = "pins"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END PINS"):
                section = None
                continue
            if section is None:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement, ""
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if match:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes.get(master, (0.0, 0.0))
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    places[def_unescape(name)] = (int(x) / units + width / 2, int(y) / units + height / 2, master)
            else:
                match = re.match(r"\s*-\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match:
                    ports[def_unescape(match.group(1))] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places, ports


# ----------------------------------------------------------------------------
# Differences reported by the equivalence check
# ----------------------------------------------------------------------------
def witness_key(model, name):
    """Cut point of a witness entry, and whether its value is inverted."""
    if name.endswith(":q"):
        instance = name[:-2]
        cell = model.register_cells.get(instance)
        if cell is None:
            return None, 0
        output = cell.outputs[0]
        on_second = cell.functions.get(output) == ("var", cell.state[1])
        return f"reg:{instance}", int(cell.inverting) ^ int(on_second)
    if f"port:{name}" in model.sources:
        return f"port:{name}", 0
    if ":" in name:
        instance, pin = name.rsplit(":", 1)
        if f"pin:{instance}/{pin}" in model.sources:
            return f"pin:{instance}/{pin}", 0
    return None, 0


def point_key(model, name):
    """Compare point of the check's name, in this script's terms."""
    if name.endswith(":data") and f"reg:{name[:-5]}" in model.points:
        return f"reg:{name[:-5]}"
    for key in (f"port:{name}", f"gate:{name.rsplit(':', 1)[0]}"):
        if key in model.points:
            return key
    if ":" in name:
        instance, pin = name.rsplit(":", 1)
        if f"pin:{instance}/{pin}" in model.points:
            return f"pin:{instance}/{pin}"
    return None


# ----------------------------------------------------------------------------
# Derivation of the patch
# ----------------------------------------------------------------------------
class Derivation:
    def __init__(self, base, new, solver, held_out):
        self.base = base
        self.new = new
        self.solver = solver
        self.held_out = held_out
        self.confirmed = {}
        self.cones = {}

    def prepare(self):
        base_values = self.base.values
        ones = self.base.ones
        self.by_value = defaultdict(list)
        self.by_complement = defaultdict(list)
        usable = []
        for index, value in enumerate(base_values):
            name = self.base.netlist.net_names[index]
            if index in self.held_out or name in (logic.CONST0, logic.CONST1):
                continue
            if not self.base.netlist.driver.get(index):
                continue
            self.by_value[value.tobytes()].append(index)
            self.by_complement[(value ^ ones).tobytes()].append(index)
            usable.append(index)
        self.usable = np.array(usable)
        self.matrix = np.stack([base_values[index] for index in usable]) if usable else None
        self.confirmed = {}
        self.cones = {}

    # ------------------------------------------------------------------------
    # Nets of the new netlist that exist in the base
    # ------------------------------------------------------------------------
    def candidates(self, index):
        value = self.new.values[index]
        if not value.any():
            return [("const", 0, 0)]
        if not (~value).any():
            return [("const", 1, 0)]
        found = [("net", b, 0) for b in self.by_value.get(value.tobytes(), [])]
        found += [("net", b, 1) for b in self.by_value.get((value ^ self.new.ones).tobytes(), [])]
        return found

    def literal_pair(self, index, candidate):
        clauses = logic.Clauses()
        memo = {}
        left = logic.cone_literal(self.new, index, clauses, "new", memo)
        kind, item, inverted = candidate
        if kind == "const":
            right = 1 if item else -1
        else:
            right = logic.cone_literal(self.base, item, clauses, "base", memo)
        return clauses, left, right, inverted

    def match(self, index):
        """A confirmed base net (or constant) equal to the new net, or None."""
        if index in self.confirmed:
            return self.confirmed[index]
        result = None
        for candidate in sorted(self.candidates(index), key=self.candidate_rank)[:4]:
            clauses, left, right, inverted = self.literal_pair(index, candidate)
            clauses.clauses += differ_clauses(left, right, inverted)
            status, _model = self.solver.solve(clauses)
            if status == "unsat":
                result = candidate
                break
        self.confirmed[index] = result
        return result

    def candidate_rank(self, candidate):
        kind, item, inverted = candidate
        if kind == "const":
            return (0, 0, 0)
        loads = len(self.base.netlist.loads.get(item, []))
        return (1, inverted, loads)

    def structural(self, index):
        """Gates of the new netlist between a net and nets of the base."""
        if index in self.cones:
            return self.cones[index]
        gates = set()
        leaves = {}
        unsupported = set()
        seen = set()
        stack = [index]
        netlist = self.new.netlist
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            found = self.match(current)
            if found is not None:
                leaves[current] = found
                continue
            driver = netlist.driver.get(current)
            key = self.new.source_nets.get(current)
            if key is not None or driver is None or driver[0] in ("port", "const"):
                unsupported.add(key or netlist.net_names[current])
                continue
            instance, _pin = driver
            gates.add(instance)
            cell_name, pins = netlist.instances[instance]
            for pin in self.new.cells[cell_name].inputs:
                if pin in pins:
                    stack.append(pins[pin])
        self.cones[index] = (gates, leaves, unsupported)
        return self.cones[index]

    # ------------------------------------------------------------------------
    # New function from the old one and at most two other nets
    # ------------------------------------------------------------------------
    @staticmethod
    def table(target, inputs, ones):
        """Truth table of target over inputs where the patterns show it, or
        None where they show two values under one input combination."""
        rows = {}
        for row in range(1 << len(inputs)):
            region = ones.copy()
            for position, value in enumerate(inputs):
                region &= value if (row >> position) & 1 else value ^ ones
            if not region.any():
                continue
            hits = target & region
            if not hits.any():
                rows[row] = 0
            elif np.array_equal(hits, region):
                rows[row] = 1
            else:
                return None
        return rows

    def valid_base_partners(self, old, target):
        """Base nets x for which the target is a function of (old, x)."""
        if self.matrix is None:
            return []
        ones = self.base.ones
        valid = np.ones(len(self.usable), dtype=bool)
        for old_value in (old, old ^ ones):
            for inverted in (False, True):
                region = old_value & (self.matrix ^ ones if inverted else self.matrix)
                hits = target & region
                valid &= np.all(hits == 0, axis=1) | np.all(hits == region, axis=1)
        return [int(index) for index in self.usable[valid]]

    def old_value(self, base_net):
        return self.base.values[base_net]

    def new_value(self, index):
        return self.new.values[index]


def complete(rows, size):
    """Fills the rows that the patterns left open so the function is simplest."""
    open_rows = [row for row in range(1 << size) if row not in rows]
    best = None
    for values in itertools.product((0, 1), repeat=len(open_rows)):
        table = dict(rows)
        table.update(zip(open_rows, values))
        ones = [row for row in range(1 << size) if table[row]]
        cost = len(implicants(ones, size))
        dependence = sum(1 for position in range(size)
                         if any(table[row] != table[row ^ (1 << position)] for row in range(1 << size)))
        score = (dependence, cost)
        if best is None or score < best[0]:
            best = (score, table)
    return best[1]


def implicants(ones, size):
    """Prime implicants of a small function, as (mask, value) pairs."""
    full = (1 << size) - 1
    terms = {(full, row) for row in ones}
    primes = set()
    while terms:
        merged = set()
        used = set()
        for (mask_a, value_a), (mask_b, value_b) in itertools.combinations(terms, 2):
            if mask_a != mask_b:
                continue
            difference = value_a ^ value_b
            if bin(difference).count("1") == 1:
                merged.add((mask_a & ~difference, value_a & ~difference))
                used.update({(mask_a, value_a), (mask_b, value_b)})
        primes |= terms - used
        terms = merged
    # a greedy cover
    cover = []
    left = set(ones)
    ranked = sorted(primes, key=lambda term: -bin(term[0] ^ full).count("1"))
    while left:
        term = max(ranked, key=lambda t: sum(1 for row in left if row & t[0] == t[1]))
        cover.append(term)
        left = {row for row in left if row & term[0] != term[1]}
    return cover


def expression(table, names, size):
    ones = [row for row in range(1 << size) if table[row]]
    if not ones:
        return "1'b0"
    if len(ones) == 1 << size:
        return "1'b1"
    terms = []
    for mask, value in implicants(ones, size):
        factors = []
        for position in range(size):
            if mask >> position & 1:
                factors.append(names[position] if value >> position & 1 else f"~{names[position]}")
        terms.append("(" + " & ".join(factors) + ")" if factors else "1'b1")
    return " | ".join(terms)


# ----------------------------------------------------------------------------
# Main flow of the script
# ----------------------------------------------------------------------------
def read_timing(path):
    """Arrival and slack of the base's driven nets and register pins."""
    nets = {}
    pins = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["pin", "net", "arrival_ps", "slack_ps"]:
            raise PatchError(f"{path} is not a timing table of the base")
        for line in handle:
            pin, net, arrival, slack = line.rstrip("\n").split("\t")
            value = (float(arrival), float(slack))
            pins[pin] = value
            if net not in nets or value[1] < nets[net][1]:
                nets[net] = value
    return nets, pins


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--differences", required=True, help="report of the check of the new netlist against the base")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1, held in functional mode")
    parser.add_argument("--sat-command", required=True)
    parser.add_argument("--map-command", required=True)
    parser.add_argument("--reach-um", type=float, default=25.0)
    parser.add_argument("--timing", required=True, help="arrival and slack table of the base")
    parser.add_argument("--words", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--avoid-spares", help="file of spares to leave out, one a line, from an earlier route")
    parser.add_argument("--swap-pins", help="file of 'SPARE PIN PIN' lines: inputs whose nets trade places")
    parser.add_argument("--remap-pins", help="file of 'SPARE PIN PIN' lines: inputs that may not both take a net")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_arguments()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    work = out / "patch_work"
    work.mkdir(exist_ok=True)
    constants = {}
    for item in args.constant:
        name, value = item.split("=")
        constants[name] = int(value)

    cells = logic.read_liberty(args.liberty)
    base_netlist = logic.read_verilog(args.base_netlist)
    new_netlist = logic.read_verilog(args.new_netlist)
    base = logic.Model(base_netlist, cells, constants)
    new = logic.Model(new_netlist, cells, constants)
    print(f"eco patch: base {len(base.gates)} gates, {len(base.register_cells)} registers; "
          f"new {len(new.gates)} gates, {len(new.register_cells)} registers")

    sizes = read_sizes(args.lef)
    places, port_places = read_placement(args.base_def, sizes)
    avoided = []
    if args.avoid_spares and os.path.exists(args.avoid_spares):
        with open(args.avoid_spares) as handle:
            avoided = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    unknown = [name for name in avoided if not SPARE.match(name)]
    if unknown:
        raise PatchError(f"{args.avoid_spares} names cells that are no spares: {unknown[:3]}")
    spares = Spares(base, places, avoided)
    print(f"eco patch: {spares.summary()}")

    with open(args.differences) as handle:
        report = json.load(handle)
    differences = report.get("comparison", {}).get("differences", [])
    if report.get("comparison", {}).get("differences_truncated"):
        raise PatchError("the check left differences out of its report; raise its limit")

    patterns = logic.Patterns(args.words, args.seed, constants)
    reported = set()
    for difference in differences:
        key = point_key(new, difference["golden"])
        if key is None:
            raise PatchError(f"compare point {difference['golden']} is not in the new netlist")
        reported.add(key)
        assignments = {}
        for name, value in difference.get("witness", {}).items():
            source, inverted = witness_key(new, name)
            if source is not None:
                assignments[source] = value ^ inverted
        patterns.pin(assignments, 0.0)
        for spread in (0.02, 0.05, 0.1):
            patterns.pin(assignments, spread)

    timing = read_timing(args.timing)
    solver = Solver(args.sat_command, work, 120)
    held_out = spares.nets(base)
    derivation = Derivation(base, new, solver, held_out)

    for round_number in range(1, args.rounds + 1):
        base.simulate(patterns)
        new.simulate(patterns)
        derivation.prepare()
        common = sorted(set(base.points) & set(new.points))
        simulated = {key for key in common if not np.array_equal(base.point_value(key), new.point_value(key))}
        points = sorted(reported | simulated)
        only_new = sorted(set(new.points) - set(base.points))
        if only_new:
            raise PatchError(f"{len(only_new)} compare points of the new netlist are not in the base, "
                             f"such as {only_new[:3]}; new registers, ports and macro pins are not patched")
        print(f"eco patch: round {round_number}, {len(points)} compare points differ "
              f"({len(reported)} by the check, {len(simulated)} in simulation)")
        patch = derive(derivation, base, new, points)
        rectify(derivation, base, new, patch, timing)
        describe(patch, base, new)
        failures = prove(derivation, patch, points)
        if not failures:
            break
        for assignments in failures:
            patterns.pin(assignments, 0.0)
            for spread in (0.02, 0.05, 0.1):
                patterns.pin(assignments, spread)
        print(f"eco patch: {len(failures)} points disproved, patterns added")
    else:
        raise PatchError(f"the patch was not proved in {args.rounds} rounds")

    mapped = map_patch(patch, base, cells, spares, args.map_command, work)
    placement = Placement(mapped, patch, base, spares, places, port_places, args.reach_um, timing)
    if args.remap_pins and os.path.exists(args.remap_pins):
        with open(args.remap_pins) as handle:
            placement.remaps = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    placement.assign()
    if args.swap_pins and os.path.exists(args.swap_pins):
        swap_pins(placement, args.swap_pins)
    write_changes(out, points, patch, mapped, placement, base, spares)
    findings = placement.findings
    for finding in findings:
        print(f"eco patch: finding: {finding}")
    print(f"eco patch: {len(points)} points, {len(mapped.gates)} spare gates, "
          f"{len(placement.rerouted)} nets routed again, {len(findings)} findings")
    if placement.missing:
        raise PatchError(f"no free spare for {len(placement.missing)} gates: {placement.missing[:5]}")


def describe(patch, base, new):
    for number, condition in sorted(patch.conditions.items()):
        names = [base.netlist.net_names[index] for index in condition.support]
        print(f"eco patch: condition {number} = {condition_text(condition, names)}")
    for key, form in sorted(patch.outputs.items()):
        if form[0] == "net":
            print(f"eco patch: {key} from the new netlist's cone")
        elif form[0] == "override":
            _kind, source, old, condition = form
            taken = source[1] if source[0] == "const" else ("~" if source[2] else "") + base.netlist.net_names[source[1]]
            print(f"eco patch: {key} takes {taken} under condition {condition.number}, "
                  f"else {base.netlist.net_names[old]}")
        else:
            terms = ", ".join(f"{source} {(base if source == 'base' else new).netlist.net_names[index]}"
                              for source, index in form[1])
            print(f"eco patch: {key} as a function of {terms}")
    for rectification in patch.rectifications:
        print(f"eco patch: {base.netlist.net_names[rectification.net]} takes {rectification.value} under condition "
              f"{rectification.condition.number} at {len(rectification.pins)} pins")
    print(f"eco patch: {len(patch.gates)} gates of the new netlist, {len(patch.leaves)} nets taken from the base")


# ----------------------------------------------------------------------------
# Spare cells of the base
# ----------------------------------------------------------------------------
class Spares:
    def __init__(self, base, places, avoided=()):
        netlist = base.netlist
        self.free = defaultdict(list)
        self.used = []
        self.avoided = sorted(set(avoided))
        self.ties = defaultdict(dict)
        self.flops = []
        self.cells = {}
        for name, (cell_name, pins) in netlist.instances.items():
            match = SPARE.match(name)
            if not match:
                continue
            cluster, kind = int(match.group(1)), match.group(2)
            x, y, _master = places.get(name, (None, None, None))
            if x is None:
                raise PatchError(f"spare {name} is not placed")
            self.cells[name] = (cluster, cell_name, x, y)
            cell = base.cells[cell_name]
            if kind in ("tielo", "tiehi"):
                for pin in cell.outputs:
                    if pin in pins:
                        self.ties[cluster][kind[3:]] = (netlist.net_names[pins[pin]], x, y)
                continue
            outputs = [pins[pin] for pin in cell.outputs if pin in pins]
            loaded = any(netlist.loads.get(index) for index in outputs)
            tied = all(TIE_NET.match(netlist.net_names[pins[pin]]) for pin in cell.inputs
                       if pin in pins and pin != "CLK")
            if loaded or not tied:
                self.used.append(name)
            elif name in self.avoided:
                continue
            elif kind.startswith("ff"):
                self.flops.append(name)
            else:
                self.free[cell_name].append(name)

    def summary(self):
        free = sum(len(names) for names in self.free.values())
        return (f"{len(self.cells)} spare cells in {len(self.ties)} clusters, {free} free gates of "
                f"{len(self.free)} types, {len(self.flops)} free flops, {len(self.used)} in use, "
                f"{len(self.avoided)} left out after the route")

    def nets(self, base):
        """Nets that no patch may read: tie nets and spare outputs."""
        netlist = base.netlist
        found = set()
        for name in self.cells:
            _cell_name, pins = netlist.instances[name]
            for pin, index in pins.items():
                if TIE_NET.match(netlist.net_names[index]) or base.cells[_cell_name].direction(pin) == "output":
                    found.add(index)
        return found


# ----------------------------------------------------------------------------
# Choice of logic for each differing point
# ----------------------------------------------------------------------------
class Patch:
    def __init__(self):
        self.gates = set()
        self.leaves = {}
        self.outputs = {}
        self.conditions = {}
        self.rectifications = []


def bits(value):
    return np.unpackbits(value.view(np.uint8)).astype(bool)


class Condition:
    """A condition that overrides a group of points, built as a sum of
    products over a few nets of the base."""

    def __init__(self, number, on, off):
        self.number = number
        self.on = on.copy()
        self.off = off.copy()
        self.members = []
        self.divisors = set()
        self.support = None
        self.cubes = None

    def fits(self, on, off):
        return (self.on & on).any() and not (self.on & off).any() and not (self.off & on).any()

    def add(self, on, off):
        self.on |= on
        self.off |= off


def choose_support(condition, values, limit=12):
    """Fewest divisors that tell every on pattern from every off pattern."""
    on = condition.on
    off = condition.off
    candidates = sorted(condition.divisors)
    if not candidates:
        return None
    rows = on | off
    labels_on = on[rows]
    columns = {index: values[index][rows] for index in candidates}
    classes = np.zeros(int(rows.sum()), dtype=np.int64)
    chosen = []

    def conflict(keys):
        size = int(keys.max()) + 1 if len(keys) else 1
        count_on = np.bincount(keys[labels_on], minlength=size)
        count_off = np.bincount(keys[~labels_on], minlength=size)
        return int((count_on * count_off).sum())

    left = conflict(classes)
    while left and len(chosen) < limit:
        best = None
        for index in candidates:
            if index in chosen:
                continue
            keys = classes * 2 + columns[index]
            score = conflict(keys)
            if best is None or score < best[0]:
                best = (score, index)
        if best is None or best[0] >= left:
            return None
        left, index = best
        chosen.append(index)
        classes = classes * 2 + columns[index]
        _unique, classes = np.unique(classes, return_inverse=True)
    if left:
        return None
    return chosen


def cover(on_rows, off_rows, size):
    """Cubes, as (mask, value), that hold every on row and no off row."""
    full = (1 << size) - 1
    cubes = []
    left = set(on_rows)
    off_rows = list(off_rows)
    while left:
        row = min(left)
        mask = full
        for position in range(size):
            trial = mask & ~(1 << position)
            if not any((other & trial) == (row & trial) for other in off_rows):
                mask = trial
        cubes.append((mask, row & mask))
        left = {other for other in left if (other & mask) != (row & mask)}
    return cubes


def build_condition(condition, values):
    support = choose_support(condition, values)
    if support is None:
        return False
    on_rows = set()
    off_rows = set()
    columns = [values[index] for index in support]
    for pattern in np.nonzero(condition.on | condition.off)[0]:
        row = sum(int(column[pattern]) << position for position, column in enumerate(columns))
        (on_rows if condition.on[pattern] else off_rows).add(row)
    condition.support = support
    condition.cubes = cover(on_rows, off_rows, len(support))
    return True


def condition_cost(condition):
    """Two-input gates of the sum of products once the literals that every
    product shares are taken out."""
    cubes = condition.cubes
    if not cubes:
        return 0
    common_mask = cubes[0][0]
    for mask, value in cubes[1:]:
        common_mask &= mask & ~(value ^ cubes[0][1])
    common = bin(common_mask).count("1")
    if len(cubes) == 1:
        return max(common - 1, 0)
    rest = sum(max(bin(mask & ~common_mask).count("1") - 1, 0) for mask, _value in cubes) + len(cubes) - 1
    return rest + common


def condition_bits(condition, values):
    result = np.zeros(len(condition.on), dtype=bool)
    columns = [values[index] for index in condition.support]
    for mask, value in condition.cubes:
        term = np.ones(len(condition.on), dtype=bool)
        for position, column in enumerate(columns):
            if mask >> position & 1:
                term &= column if value >> position & 1 else ~column
        result |= term
    return result


def derive(derivation, base, new, points):
    patch = Patch()
    patch.new_netlist = new.netlist
    ones = base.ones
    base_bits = {}

    def base_value_bits(index):
        if index not in base_bits:
            base_bits[index] = bits(base.values[index])
        return base_bits[index]

    # forms of each point from existing nets, and the overrides it could take
    plans = {}
    wants = {}
    conditions = []
    for key in points:
        target = new.point_net(key)
        old = base.point_net(key)
        if target is None or old is None:
            raise PatchError(f"compare point {key} has no net")
        target_value = derivation.new_value(target)
        old_value = derivation.old_value(old)
        options = []

        gates, leaves, unsupported = derivation.structural(target)
        if not unsupported:
            options.append(("gates", ("net", target), gates, leaves))
        leaf_nets = sorted({item for kind, item, _inverted in leaves.values() if kind == "net"})

        rows = Derivation.table(target_value, [old_value], ones)
        if rows is not None:
            options.append(("fixed", ("function", [("base", old)], rows), set(), {}))
        for index in derivation.valid_base_partners(old_value, target_value)[:4]:
            rows = Derivation.table(target_value, [old_value, base.values[index]], ones)
            if rows is not None:
                options.append(("fixed", ("function", [("base", old), ("base", index)], rows), set(), {}))

        # the point keeps its old value unless a condition holds, then takes y
        changed = bits(target_value ^ old_value)
        target_bits = bits(target_value)
        sources = [("const", 0, 0), ("const", 1, 0)]
        sources += [("base", index, inverted) for index in leaf_nets for inverted in (0, 1)]
        for source in sources:
            if source[0] == "const":
                wanted = target_bits != bool(source[1])
            else:
                wanted = target_bits != (base_value_bits(source[1]) ^ bool(source[2]))
            if (changed & wanted).any():
                continue
            off = wanted & ~changed
            wants[(key, source)] = (changed, off)
            for condition in conditions:
                if condition.fits(changed, off):
                    condition.add(changed, off)
                    break
            else:
                condition = Condition(len(conditions), changed, off)
                conditions.append(condition)
            condition.members.append(key)
            condition.divisors.update(leaf_nets)
            options.append(("override", ("override", source, old, condition), set(), {}))
        plans[key] = options

    values = {}
    built = set()
    for condition in conditions:
        for index in condition.divisors:
            values[index] = base_value_bits(index)
        if build_condition(condition, values):
            built.add(condition.number)

    # conditions that serve many points are taken first, where they cost less
    # than the points' own gates
    serving = defaultdict(list)
    for condition in conditions:
        if condition.number not in built:
            continue
        value = condition_bits(condition, values)
        for key, options in plans.items():
            for kind, form, _gates, _leaves in options:
                if kind != "override":
                    continue
                _form, source, old, own = form
                on, off = wants[(key, source)]
                if (on & ~value).any() or (off & value).any():
                    continue
                serving[condition.number].append((key, source, old))
                break
    taken = {}
    for number in sorted(serving, key=lambda n: (-len({k for k, _s, _o in serving[n]}),
                                                 condition_cost(conditions[n]))):
        members = [(key, source, old) for key, source, old in serving[number] if key not in taken]
        if not members:
            continue
        alone = set()
        fixed = 0
        for key, _source, _old in members:
            kinds = {kind for kind, _f, _g, _l in plans[key]}
            if "fixed" in kinds:
                fixed += 1
            else:
                gates = next((g for kind, _f, g, _l in plans[key] if kind == "gates"), None)
                alone |= gates if gates is not None else set(range(10 ** 6))
        if condition_cost(conditions[number]) + len(members) <= len(alone) + fixed:
            for key, source, old in members:
                taken[key] = ("override", source, old, conditions[number])

    for key in points:
        if key in taken:
            form = taken[key]
            patch.outputs[key] = form
            patch.conditions[form[3].number] = form[3]
            continue
        best = None
        for kind, form, gates, leaves in plans[key]:
            if kind == "gates":
                cost = len(gates - patch.gates)
            elif kind == "fixed":
                cost = 1
            else:
                continue
            rank = (cost, {"fixed": 0, "gates": 1}[kind])
            if best is None or rank < best[0]:
                best = (rank, form, gates, leaves)
        if best is None:
            raise PatchError(f"no patch found for {key}")
        _rank, form, gates, leaves = best
        patch.gates |= gates
        patch.leaves.update(leaves)
        patch.outputs[key] = form
    return patch


# ----------------------------------------------------------------------------
# Conditions applied inside the old logic, on nets that several points share
# ----------------------------------------------------------------------------
RECTIFY_DEPTH = 3
RECTIFY_CANDIDATES = 16
GATE_PS = 40.0

# A point with less slack than this is short for a spare gate and its wires
# at its own pin
RECTIFY_CRITICAL_PS = 200.0

# Slack that a net inside the old logic must have beyond the point's own
# pin before a condition moves onto it at no saving in gates
RECTIFY_SLACK_PS = 50.0


class Rectification:
    """A base net whose loads in some points' cones take a constant while a
    condition holds, in place of the per-point gates at their pins."""

    def __init__(self, net, value, condition, pins):
        self.net = net
        self.value = value
        self.condition = condition
        self.pins = pins


def condition_value(condition, base):
    """The condition over the patterns, as words."""
    result = base.zeros.copy()
    columns = [base.values[index] for index in condition.support]
    for mask, value in condition.cubes:
        term = base.ones.copy()
        for position, column in enumerate(columns):
            if mask >> position & 1:
                term &= column if value >> position & 1 else column ^ base.ones
        result |= term
    return result


def fanin_nets(base, starts, depth=None):
    """Nets behind the given nets, to the given depth or to the cut points,
    with the depth at which each is first met."""
    netlist = base.netlist
    found = {}
    frontier = [(index, 0) for index in starts]
    while frontier:
        index, level = frontier.pop()
        if index in found and found[index] <= level:
            continue
        found[index] = level
        if depth is not None and level >= depth:
            continue
        if index in base.source_nets:
            continue
        driver = netlist.driver.get(index)
        if driver is None or driver[0] in ("port", "const"):
            continue
        cell_name, pins = netlist.instances[driver[0]]
        for pin in base.cells[cell_name].inputs:
            if pin in pins:
                frontier.append((pins[pin], level + 1))
    return found


def gate_outputs(base, instance):
    cell_name, pins = base.netlist.instances[instance]
    return [pins[pin] for pin in base.cells[cell_name].outputs if pin in pins]


def fanout_points(base, index, readers):
    """Compare points that read a net through combinational gates."""
    netlist = base.netlist
    found = set()
    seen = set()
    stack = [index]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        found |= readers.get(current, set())
        for instance, _pin in netlist.loads.get(current, []):
            if instance not in netlist.instances:
                continue
            cell_name, pins = netlist.instances[instance]
            if base.cells[cell_name].kind != "comb":
                continue
            for output in base.cells[cell_name].outputs:
                if output in pins:
                    stack.append(pins[output])
    return found


def rectify(derivation, base, new, patch, timing):
    """Moves overridden points onto nets of their old logic where fewer gates
    then give the same functions, or as many gates where those nets have
    more slack than the points' own pins."""
    netlist = base.netlist
    net_timing, pin_timing = timing
    readers = base.point_inputs()

    def net_slack(index):
        return net_timing.get(netlist.net_names[index], (0.0, 0.0))[1]

    def point_slack(key):
        instance, pin = base.point_pin(key)
        return pin_timing.get(f"{instance}/{pin}", (0.0, net_slack(base.point_net(key))))[1]

    def pin_slack(instance, pin):
        """Slack through one input pin: the gate output's, less the time by
        which the pin's net comes before the output."""
        _cell_name, pins = netlist.instances[instance]
        arrival = net_timing.get(netlist.net_names[pins[pin]], (0.0, 0.0))[0]
        outputs = gate_outputs(base, instance)
        if not outputs:
            return point_slack(next(key for key in readers.get(pins[pin], set())
                                    if base.points[key][1] == instance))
        out_arrival, out_slack = min((net_timing.get(netlist.net_names[out], (0.0, 0.0)) for out in outputs),
                                     key=lambda value: value[1])
        return out_slack + out_arrival - arrival - GATE_PS

    for number, condition in sorted(patch.conditions.items()):
        members = sorted(key for key, form in patch.outputs.items()
                         if form[0] == "override" and form[3] is condition)
        if not members:
            continue
        condition_words = condition_value(condition, base)
        loop = set(fanin_nets(base, condition.support))

        # nets shared by the members' old logic, and their loads in it
        gates = set()
        depth = {}
        for key in members:
            for index, level in fanin_nets(base, [base.point_net(key)], RECTIFY_DEPTH).items():
                depth[index] = min(depth.get(index, level), level)
                driver = netlist.driver.get(index)
                if driver and driver[0] not in ("port", "const") and level < RECTIFY_DEPTH \
                        and index not in base.source_nets:
                    gates.add(driver[0])
        candidates = []
        for index, level in depth.items():
            if level == 0 or index in loop or index in derivation.held_out:
                continue
            pins = [(instance, pin) for instance, pin in netlist.loads.get(index, [])
                    if instance in gates and not any(out in loop for out in gate_outputs(base, instance))]
            if pins:
                candidates.append((len(pins), index, pins))
        candidates.sort(key=lambda item: (-item[0], -min(pin_slack(*pin) for pin in item[2]), item[1]))
        candidates = candidates[:RECTIFY_CANDIDATES]

        reach = {}
        for _count, index, pins in candidates:
            for instance, pin in pins:
                if (instance, pin) not in reach:
                    reach[(instance, pin)] = set().union(*[fanout_points(base, out, readers)
                                                           for out in gate_outputs(base, instance)])

        applied = []
        done = []

        def evaluate(choice):
            pin_values = {}
            for index, value, pins in applied + choice:
                forced = base.ones if value else base.zeros
                modified = (condition_words & forced) | (~condition_words & base.values[index])
                for pin in pins:
                    pin_values[pin] = modified
            changed = base.resimulate(pin_values)
            touched = set()
            for index in changed:
                touched |= readers.get(index, set())
            for instance, pin in pin_values:
                touched |= {key for key in readers.get(netlist.instances[instance][1].get(pin), set())
                            if base.points[key][1] == instance}
            covered = []
            for key in sorted(touched):
                value = base.point_value_with(key, changed, pin_values)
                if key in members and np.array_equal(value, new.point_value(key)):
                    covered.append(key)
                elif key in members or np.array_equal(value, base.point_value(key)):
                    continue
                else:
                    return None
            return covered if set(done) <= set(covered) else None

        def narrowed(choice, covered):
            """The choice with only the pins whose points it covers."""
            others = set(members) - set(covered)
            return [(index, value, [pin for pin in pins if not reach[pin] & others]) for index, value, pins in choice]

        # choices are taken one after another while they serve points
        while len(done) < len(members):
            used = {index for index, _value, _pins in applied}
            free = [candidate for candidate in candidates if candidate[1] not in used]
            options = [[(index, value, pins)] for _count, index, pins in free for value in (0, 1)]
            for first, second in itertools.combinations(free, 2):
                for values in itertools.product((0, 1), repeat=2):
                    options.append([(first[1], values[0], first[2]), (second[1], values[1], second[2])])
            best = None
            for choice in options:
                covered = evaluate(choice)
                if not covered or len(covered) == len(done):
                    continue
                choice = narrowed(choice, covered)
                if any(not pins for _index, _value, pins in choice) or evaluate(choice) != covered:
                    continue
                # a point short of slack for a gate at its pin may take one
                # more gate inside its old logic where the slack is
                gained = [key for key in covered if key not in done]
                gain = len(gained) - len(choice)
                slack = min(pin_slack(*pin) for _index, _value, pins in choice for pin in pins)
                own = min(point_slack(key) for key in gained)
                if gain < 0 and not (gain == -1 and own < RECTIFY_CRITICAL_PS and slack >= own + RECTIFY_SLACK_PS):
                    continue
                if gain == 0 and slack < own + RECTIFY_SLACK_PS:
                    continue
                if best is None or (gain, slack) > best[0]:
                    best = ((gain, slack), choice, gained)
            if best is None:
                break
            _rank, choice, gained = best
            applied += choice
            done += gained
            print(f"eco patch: condition {number} moved onto {len(choice)} nets of the old logic, "
                  f"which serve {len(gained)} more of its {len(members)} points")
        for index, value, pins in applied:
            patch.rectifications.append(Rectification(index, value, condition, sorted(pins)))
        for key in done:
            del patch.outputs[key]


# ----------------------------------------------------------------------------
# Proof of each patched point against the new netlist
# ----------------------------------------------------------------------------
def base_literal(derivation, patch, index, clauses, memo):
    """Literal of a base net with the patch's conditions applied inside the
    old logic."""
    if "overrides" not in memo:
        overrides = {}
        for rectification in patch.rectifications:
            def literal(rectification=rectification):
                key = ("rectification", rectification.net, rectification.value, rectification.condition.number)
                if key not in memo:
                    condition = condition_literal(derivation, patch, rectification.condition, clauses, memo)
                    old = base_literal(derivation, patch, rectification.net, clauses, memo)
                    forced = 1 if rectification.value else -1
                    tree = logic.parse_function("(c * y) + (!c * o)")
                    memo[key] = clauses.tree(tree, {"c": condition, "y": forced, "o": old})
                return memo[key]
            for pin in rectification.pins:
                overrides[pin] = literal
        memo["overrides"] = overrides
    return logic.cone_literal(derivation.base, index, clauses, "patched", memo, memo["overrides"])


def patch_literal(derivation, patch, index, clauses, memo, built):
    """Literal of a new net as the patch computes it from the base."""
    if index in built:
        return built[index]
    stack = [index]
    netlist = derivation.new.netlist
    while stack:
        current = stack[-1]
        if current in built:
            stack.pop()
            continue
        leaf = patch.leaves.get(current)
        if leaf is not None:
            kind, item, inverted = leaf
            if kind == "const":
                built[current] = 1 if item else -1
            else:
                literal = base_literal(derivation, patch, item, clauses, memo)
                built[current] = -literal if inverted else literal
            stack.pop()
            continue
        instance, pin = netlist.driver[current]
        if instance not in patch.gates:
            raise PatchError(f"net {netlist.net_names[current]} is neither built nor taken from the base")
        cell_name, pins = netlist.instances[instance]
        cell = derivation.new.cells[cell_name]
        missing = [pins[p] for p in cell.inputs if p in pins and pins[p] not in built]
        if missing:
            stack.extend(missing)
            continue
        literals = {p: built[pins[p]] if p in pins else -1 for p in cell.inputs}
        built[current] = clauses.tree(cell.functions[pin], literals)
        stack.pop()
    return built[index]


def condition_literal(derivation, patch, condition, clauses, memo):
    literals = [base_literal(derivation, patch, index, clauses, memo) for index in condition.support]
    names = [f"x{position}" for position in range(len(literals))]
    text = condition_text(condition, names, verilog=False)
    return clauses.tree(logic.parse_function(text), dict(zip(names, literals)))


def condition_text(condition, names, verilog=True):
    negation, conjunction, disjunction = ("~", "&", "|") if verilog else ("!", "*", "+")
    true, false = ("1'b1", "1'b0") if verilog else ("1", "0")
    terms = []
    for mask, value in condition.cubes:
        factors = [names[position] if value >> position & 1 else negation + names[position]
                   for position in range(len(names)) if mask >> position & 1]
        terms.append("(" + f" {conjunction} ".join(factors) + ")" if factors else true)
    return f" {disjunction} ".join(terms) if terms else false


def form_literal(derivation, patch, form, clauses, memo, built):
    if form[0] == "net":
        return patch_literal(derivation, patch, form[1], clauses, memo, built)
    if form[0] == "override":
        _kind, source, old, condition = form
        condition_value = condition_literal(derivation, patch, condition, clauses, memo)
        old_value = base_literal(derivation, patch, old, clauses, memo)
        if source[0] == "const":
            taken = 1 if source[1] else -1
        else:
            taken = base_literal(derivation, patch, source[1], clauses, memo)
            taken = -taken if source[2] else taken
        tree = logic.parse_function("(c * y) + (!c * o)")
        return clauses.tree(tree, {"c": condition_value, "y": taken, "o": old_value})
    _kind, inputs, rows = form
    literals = []
    for source, index in inputs:
        if source == "base":
            literals.append(base_literal(derivation, patch, index, clauses, memo))
        else:
            literals.append(patch_literal(derivation, patch, index, clauses, memo, built))
    table = complete(rows, len(inputs))
    names = [f"x{position}" for position in range(len(inputs))]
    tree = logic.parse_function(expression_liberty(table, names, len(inputs)))
    return clauses.tree(tree, dict(zip(names, literals)))


def expression_liberty(table, names, size):
    text = expression(table, names, size)
    return text.replace("1'b0", "0").replace("1'b1", "1").replace("~", "!")


def prove(derivation, patch, points):
    """Counterexamples of the points that the patch does not give: every
    changed point, and every point behind the old logic that it changes."""
    failures = []
    base = derivation.base
    readers = base.point_inputs()
    touched = set()
    for rectification in patch.rectifications:
        starts = set()
        for instance, pin in rectification.pins:
            starts |= {key for key in readers.get(base.netlist.instances[instance][1][pin], set())
                       if base.points[key][1] == instance}
            cell_name, pins = base.netlist.instances[instance]
            for output in base.cells[cell_name].outputs:
                if output in pins:
                    starts |= fanout_points(base, pins[output], readers)
        touched |= starts
    for key in sorted(set(points) | touched):
        clauses = logic.Clauses()
        memo = {}
        built = {}
        if key in patch.outputs:
            patched = form_literal(derivation, patch, patch.outputs[key], clauses, memo, built)
        else:
            patched = base_literal(derivation, patch, base.point_net(key), clauses, memo)
        wanted = logic.cone_literal(derivation.new, derivation.new.point_net(key), clauses, "new", memo)
        clauses.clauses += differ_clauses(patched, wanted, False)
        status, model = derivation.solver.solve(clauses)
        if status == "unsat":
            continue
        if status != "sat":
            raise PatchError(f"the proof of {key} gave no answer")
        assignments = {}
        for name, variable in clauses.variables.items():
            if not name.startswith("net:"):
                assignments[name] = int(model.get(variable, False))
        failures.append(assignments)
        print(f"eco patch: {key} disproved")
    return failures


# ----------------------------------------------------------------------------
# Mapping onto the spare types
# ----------------------------------------------------------------------------
class Mapped:
    pass


def output_pins(patch, base, key):
    """Base pins that a patch output drives."""
    if isinstance(key, tuple):
        return patch.rectifications[key[1]].pins
    return [base.point_pin(key)]


def verilog_text(tree, names):
    kind = tree[0]
    if kind == "var":
        return names.get(tree[1], "1'b0")
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_text(tree[1], names)}"
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_text(tree[1], names)} {symbol} {verilog_text(tree[2], names)})"


def map_patch(patch, base, cells, spares, command, work):
    """Writes the patch as a module on the nets of the base and has synthesis
    build it from the spare types that are free."""
    inputs = {}
    lines = []
    wires = set()
    outputs = {}

    def base_input(index):
        if index not in inputs:
            inputs[index] = f"in_{len(inputs)}"
        return inputs[index]

    for key, form in sorted(patch.outputs.items()):
        outputs[key] = f"out_{len(outputs)}"
    for number, rectification in enumerate(patch.rectifications):
        name = f"out_{len(outputs)}"
        outputs[("rectification", number)] = name
        lines.append(f"  assign {name} = condition_{rectification.condition.number} ? 1'b{rectification.value} : "
                     f"{base_input(rectification.net)};")
    for number, condition in sorted(patch.conditions.items()):
        names = [base_input(index) for index in condition.support]
        wires.add(f"condition_{number}")
        lines.append(f"  assign condition_{number} = {condition_text(condition, names)};")
    for key, form in sorted(patch.outputs.items()):
        if form[0] == "net":
            lines.append(f"  assign {outputs[key]} = n_{form[1]};")
            wires.add(f"n_{form[1]}")
        elif form[0] == "override":
            _kind, source, old, condition = form
            taken = f"1'b{source[1]}" if source[0] == "const" else ("~" if source[2] else "") + base_input(source[1])
            lines.append(f"  assign {outputs[key]} = condition_{condition.number} ? {taken} : {base_input(old)};")
        else:
            _kind, terms, rows = form
            names = []
            for source, index in terms:
                if source == "base":
                    names.append(base_input(index))
                else:
                    names.append(f"n_{index}")
                    wires.add(f"n_{index}")
            table = complete(rows, len(terms))
            lines.append(f"  assign {outputs[key]} = {expression(table, names, len(terms))};")
    patch_nets = patch.new_netlist
    for index, (kind, item, inverted) in sorted(patch.leaves.items()):
        wires.add(f"n_{index}")
        if kind == "const":
            lines.append(f"  assign n_{index} = 1'b{item};")
        else:
            lines.append(f"  assign n_{index} = {'~' if inverted else ''}{base_input(item)};")
    # gates as their functions, so that synthesis maps them anew
    for instance in sorted(patch.gates):
        cell_name, pins = patch_nets.instances[instance]
        cell = cells[cell_name]
        names = {pin: f"n_{index}" for pin, index in pins.items()}
        wires.update(names.values())
        for pin in cell.outputs:
            if pin in pins:
                lines.append(f"  assign {names[pin]} = {verilog_text(cell.functions[pin], names)};")

    ports = list(inputs.values()) + list(outputs.values())
    source = [f"module eco_patch ({', '.join(ports)});"]
    source += [f"  input {name};" for name in inputs.values()]
    source += [f"  output {name};" for name in outputs.values()]
    source += [f"  wire {name};" for name in sorted(wires)]
    source += lines + ["endmodule", ""]
    patch_file = work / "patch.v"
    patch_file.write_text("\n".join(source))

    # besides the free spare types, synthesis may use every type of their
    # flavour that a free spare gives with tied inputs
    free_types = sorted(name for name, free in spares.free.items() if free)
    flavours = {name.rsplit("_", 1)[-1] for name in free_types}
    stand_ins = {}
    for name, cell in sorted(cells.items()):
        if cell.kind != "comb" or len(cell.outputs) != 1 or not cell.inputs \
                or name.rsplit("_", 1)[-1] not in flavours:
            continue
        serving = [spare_type for spare_type in free_types if substitute(cells, name, spare_type) is not None]
        if serving:
            stand_ins[name] = serving

    barred = set()
    for attempt in range(1, 9):
        allowed = {name for name in stand_ins if name not in barred}
        mapped_file = work / f"patch_mapped_{attempt}.v"
        environment = dict(os.environ)
        environment["ECO_ALLOWED_CELLS"] = " ".join(sorted(allowed))
        environment["ECO_BARRED_CELLS"] = " ".join(sorted(name for name in cells if name not in allowed
                                                          and not name.startswith("TIE")))
        run = subprocess.run(shlex.split(command) + [str(patch_file), str(mapped_file)], capture_output=True,
                             text=True, env=environment)
        (work / f"patch_mapped_{attempt}.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0 or not mapped_file.exists():
            raise PatchError(f"mapping of the patch failed, see {work}/patch_mapped_{attempt}.log")
        netlist = logic.read_verilog(str(mapped_file), "eco_patch")

        # each gate needs a free spare of a type that serves it, the scarcest
        # demands first
        left = {name: len(names) for name, names in spares.free.items()}
        short = set()
        demands = sorted((cell_name for cell_name, _pins in netlist.instances.values()
                          if not cell_name.startswith("TIE")), key=lambda name: (len(stand_ins.get(name, [])), name))
        for cell_name in demands:
            serving = [spare_type for spare_type in stand_ins.get(cell_name, []) if left.get(spare_type, 0) > 0]
            if not serving:
                short.add(cell_name)
                continue
            left[max(serving, key=lambda spare_type: left[spare_type])] -= 1
        if not short:
            break
        barred |= short
        print(f"eco patch: too few free spares for {sorted(short)}, mapped again without them")
    else:
        raise PatchError("no mapping fits the free spares")

    mapped = Mapped()
    mapped.netlist = netlist
    mapped.inputs = {name: index for index, name in inputs.items()}
    mapped.outputs = {name: key for key, name in outputs.items()}
    mapped.pins = {name: output_pins(patch, base, key) for key, name in outputs.items()}
    mapped.gates = sorted(name for name, (cell_name, _pins) in netlist.instances.items()
                          if not cell_name.startswith("TIE"))
    mapped.ties = sorted(name for name, (cell_name, _pins) in netlist.instances.items()
                         if cell_name.startswith("TIE"))
    mapped.cells = cells
    mapped.buffers = []
    netlist.analyse(cells)
    return mapped


# ----------------------------------------------------------------------------
# Spares for the mapped gates, nearest to what they connect
# ----------------------------------------------------------------------------
SUBSTITUTES = {}

# A spare of another type is taken where it lies this much nearer than one
# of the gate's own type; a gate with many loads takes a single-drive spare
# only where it lies much nearer than a double-drive one
OTHER_TYPE_UM = 3.0

# An XOR with one input tied serves as an inverter or buffer about 40 ps
# slower than an INVx1, so it is taken only this much nearer
SLOW_TYPE_UM = 20.0
HEAVY_FANOUT = 4
WEAK_DRIVE_UM = 12.0


def drive_strength(cell_name):
    match = re.search(r"x(\d+)", cell_name)
    return int(match.group(1)) if match else 1
BUFFER_CELL = "BUFx2_ASAP7_75t_R"

# A weak inverter or buffer of the base farther than this from the patch's
# loads on its net is copied among them
COPY_MIN_UM = 8.0
COPY_FANOUT = 8

# A weak flop gets a buffer on a spare at most this far from it instead
ISOLATE_REACH_UM = 12.0
COPY_CELLS = {"INV": "INVx1_ASAP7_75t_R", "BUF": BUFFER_CELL}

# Wire toward a point counts up to this many times more as its slack falls
# from the reference to 0
CRITICAL_WEIGHT = 4.0
SLACK_REFERENCE_PS = 250.0
RELOCATE_WIRE_UM = 10.0

# Load a spare drives without a buffer: pins and a wire estimate from the
# half perimeter, as extraction gave them on the routed top
PIN_FF = 0.6
WIRE_FF_PER_UM = 0.3
DRIVE_LIMIT_FF = 14.0


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def load_capacitance(points):
    span = max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)
    return PIN_FF * (len(points) - 1) + WIRE_FF_PER_UM * span


def split_loads(loads):
    """Groups of loads by place, halved across their longer side until a
    buffer in each can drive it."""
    points = [load[0] for load in loads]
    if len(loads) <= 1 or load_capacitance([centre(points)] + points) <= DRIVE_LIMIT_FF:
        return [loads]
    width = max(p[0] for p in points) - min(p[0] for p in points)
    height = max(p[1] for p in points) - min(p[1] for p in points)
    axis = 0 if width >= height else 1
    ordered = sorted(loads, key=lambda load: (load[0][axis], str(load[1]), str(load[2])))
    half = len(ordered) // 2
    return split_loads(ordered[:half]) + split_loads(ordered[half:])


def truth_table(cell, pin, inputs, assignment):
    """Values of a cell output over all values of the given inputs, with its
    own inputs bound to those inputs or to constants."""
    table = []
    for row in range(1 << len(inputs)):
        values = {}
        for own, (kind, item) in assignment.items():
            values[own] = item if kind == "const" else (row >> inputs.index(item)) & 1
        table.append(logic.evaluate_bits(cell.functions[pin], values))
    return table


def substitute_apart(cells, wanted, spare_type, pins):
    """The best pin map of substitute's kind in which the given spare pins do
    not both take a net of the gate, or None."""
    gate = cells[wanted]
    spare = cells[spare_type]
    inputs = sorted(gate.inputs)
    output = gate.outputs[0]
    want = truth_table(gate, output, inputs, {pin: ("pin", pin) for pin in inputs})
    choices = [("pin", pin) for pin in inputs] + [("const", 0), ("const", 1)]
    found = []
    for picked in itertools.product(choices, repeat=len(spare.inputs)):
        assignment = dict(zip(spare.inputs, picked))
        if {item for kind, item in picked if kind == "pin"} != set(inputs):
            continue
        if all(assignment.get(pin, ("const", 0))[0] == "pin" for pin in pins):
            continue
        if truth_table(spare, spare.outputs[0], inputs, assignment) == want:
            uses = sum(1 for kind, _item in picked if kind == "pin")
            highs = sum(1 for kind, item in picked if kind == "const" and item)
            found.append(((uses, highs), sorted(assignment.items()), assignment))
    if not found:
        return None
    result = min(found, key=lambda entry: (entry[0], entry[1]))[2]
    result[spare.outputs[0]] = ("output", output)
    return result


def substitute(cells, wanted, spare_type):
    """Pin map by which a spare of one type gives the function of another:
    each spare pin to ("pin", gate pin), ("const", value) or ("output", pin)."""
    key = (wanted, spare_type)
    if key in SUBSTITUTES:
        return SUBSTITUTES[key]
    gate = cells[wanted]
    spare = cells[spare_type]
    result = None
    if len(gate.outputs) == 1 and len(spare.outputs) == 1 and spare.kind == "comb" and gate.kind == "comb":
        inputs = sorted(gate.inputs)
        output = gate.outputs[0]
        want = truth_table(gate, output, inputs, {pin: ("pin", pin) for pin in inputs})
        choices = [("pin", pin) for pin in inputs] + [("const", 0), ("const", 1)]
        if spare_type == wanted:
            result = {pin: ("pin", pin) for pin in inputs}
        else:
            # ties to 0 leave a spare's inputs as they are, so they come first
            found = []
            for picked in itertools.product(choices, repeat=len(spare.inputs)):
                assignment = dict(zip(spare.inputs, picked))
                if {item for kind, item in picked if kind == "pin"} != set(inputs):
                    continue
                if truth_table(spare, spare.outputs[0], inputs, assignment) == want:
                    uses = sum(1 for kind, _item in picked if kind == "pin")
                    highs = sum(1 for kind, item in picked if kind == "const" and item)
                    found.append(((uses, highs), sorted(assignment.items()), assignment))
            if found:
                result = min(found, key=lambda entry: (entry[0], entry[1]))[2]
        if result is not None:
            result[spare.outputs[0]] = ("output", output)
    SUBSTITUTES[key] = result
    return result


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Placement:
    def __init__(self, mapped, patch, base, spares, places, port_places, reach_um, timing):
        self.mapped = mapped
        self.base = base
        self.spares = spares
        self.places = places
        self.port_places = port_places
        self.reach_um = reach_um
        self.net_timing, self.pin_timing = timing
        self.findings = []
        self.missing = []
        self.copies = []
        self.rerouted = set()
        netlist = mapped.netlist
        # base pins that each patch output drives, moved behind buffers later
        self.base_loads = {}
        for port, pins in mapped.pins.items():
            index = netlist.nets[netlist.joined.get(port, port)]
            for pin in pins:
                self.base_loads[pin] = index
        self.net_pins = defaultdict(list)
        for gate in mapped.gates:
            _cell, pins = netlist.instances[gate]
            for pin, index in pins.items():
                self.net_pins[index].append(gate)

    def instance_place(self, name):
        if name in self.places:
            x, y, _master = self.places[name]
            return (x, y)
        raise PatchError(f"instance {name} has no place in the DEF")

    def anchors(self, gate):
        """Places of the base pins that a gate connects to."""
        netlist = self.mapped.netlist
        found = []
        _cell, pins = netlist.instances[gate]
        for pin, index in pins.items():
            name = netlist.net_names[index]
            if name in self.mapped.inputs:
                found.append(self.net_place(self.mapped.inputs[name]))
            if name in self.mapped.outputs:
                found += [self.pin_place(pin) for pin in self.mapped.pins[name]
                          if self.base_loads.get(pin, index) == index]
        return found

    def pin_place(self, pin):
        instance, name = pin
        return self.port_places[name] if instance == "port" else self.instance_place(instance)

    def net_place(self, index):
        driver = self.base.netlist.driver.get(index)
        if driver is None:
            raise PatchError(f"base net {self.base.netlist.net_names[index]} has no driver")
        if driver[0] == "port":
            return self.port_places[driver[1]]
        return self.instance_place(driver[0])

    def assign(self):
        netlist = self.mapped.netlist
        gates = self.mapped.gates
        fixed = {gate: self.anchors(gate) for gate in gates}
        everything = [place for places in fixed.values() for place in places]
        if not everything and gates:
            raise PatchError("the patch connects to nothing in the base")
        centre = (sum(p[0] for p in everything) / len(everything), sum(p[1] for p in everything) / len(everything)) \
            if everything else (0.0, 0.0)
        neighbours = {gate: sorted({other for index in netlist.instances[gate][1].values()
                                    for other in self.net_pins[index] if other != gate}) for gate in gates}
        target = {gate: centre for gate in gates}
        for _ in range(30):
            for gate in gates:
                points = fixed[gate] + [target[other] for other in neighbours[gate]]
                if points:
                    target[gate] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        self.target = dict(target)

        # a free spare of another type serves too where tied inputs give it
        # the gate's function
        free = {name for names in self.spares.free.values() for name in names}
        free_by_type = defaultdict(list)
        for name in sorted(free):
            free_by_type[self.spares.cells[name][1]].append(name)
        chosen = {}
        aims = {}
        # the gates with the least slack pick first: the required time of the
        # base pins they drive carried back through the patch, less the
        # arrival of the base nets that feed them carried forward, GATE_PS a
        # level. The base pins' slack alone ranked a point of 140 ps first
        # among equals, though the base net feeding its patch came 166 ps
        # before its required time.
        def driven_by(gate):
            cell_name, pins = netlist.instances[gate]
            return [index for pin, index in pins.items() if pin in self.mapped.cells[cell_name].outputs]

        def read_by(gate):
            cell_name, pins = netlist.instances[gate]
            return [index for pin, index in pins.items() if pin not in self.mapped.cells[cell_name].outputs]

        drivers = {index: gate for gate in gates for index in driven_by(gate)}
        required = {}
        for gate in gates:
            for index in driven_by(gate):
                port = netlist.net_names[index]
                if port not in self.mapped.outputs:
                    continue
                for instance, point_pin in self.mapped.pins[port]:
                    base_net = self.base.netlist.net_names[self.base.netlist.instances[instance][1][point_pin]]
                    arrival, value = self.pin_timing.get(f"{instance}/{point_pin}",
                                                         self.net_timing.get(base_net, (0.0, 0.0)))
                    required[gate] = min(required.get(gate, float("inf")), arrival + value)
        arrival = {}
        for _ in range(len(gates) + 1):
            settled = True
            for gate in gates:
                for index in driven_by(gate):
                    for other in self.net_pins[index]:
                        if other != gate and other in required \
                                and required[other] - GATE_PS < required.get(gate, float("inf")):
                            required[gate] = required[other] - GATE_PS
                            settled = False
                latest = 0.0
                for index in read_by(gate):
                    name = netlist.net_names[index]
                    joined = netlist.joined.get(name, name)
                    if joined in self.mapped.inputs:
                        latest = max(latest, self.net_timing.get(
                            self.base.netlist.net_names[self.mapped.inputs[joined]], (0.0, 0.0))[0])
                    elif index in drivers and drivers[index] in arrival:
                        latest = max(latest, arrival[drivers[index]])
                if arrival.get(gate) != latest + GATE_PS:
                    arrival[gate] = latest + GATE_PS
                    settled = False
            if settled:
                break
        slack = {gate: required[gate] - arrival[gate] for gate in gates if gate in required}
        self.gate_slack = slack

        # nets toward points short of slack count more in the wire length
        self.net_weight = {}
        for gate in gates:
            for index in netlist.instances[gate][1].values():
                value = slack.get(gate, SLACK_REFERENCE_PS)
                weight = 1.0 + CRITICAL_WEIGHT * max(0.0, (SLACK_REFERENCE_PS - value) / SLACK_REFERENCE_PS)
                self.net_weight[index] = max(self.net_weight.get(index, 1.0), weight)
        # gates are placed from the points back, so each driver goes among
        # its placed loads
        level = {}
        for gate in gates:
            cell_name, pins = netlist.instances[gate]
            if any(netlist.net_names[index] in self.mapped.outputs for pin, index in pins.items()
                   if pin in self.mapped.cells[cell_name].outputs):
                level[gate] = 0
        for _ in range(len(gates)):
            for gate in gates:
                cell_name, pins = netlist.instances[gate]
                for pin, index in pins.items():
                    if pin not in self.mapped.cells[cell_name].outputs:
                        continue
                    for other in self.net_pins[index]:
                        if other != gate and other in level and level.get(gate, len(gates)) > level[other] + 1:
                            level[gate] = level[other] + 1
        for gate in sorted(gates, key=lambda g: (level.get(g, len(gates)), slack.get(g, 0.0), -len(fixed[g]), g)):
            cell_name = netlist.instances[gate][0]
            points = fixed[gate] + [self.spare_place(chosen[other][0]) if other in chosen else target[other]
                                    for other in neighbours[gate]]
            aim = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
                if points else target[gate]
            aims[gate] = aim
            best = None
            for spare_type, names in free_by_type.items():
                pin_map = substitute(self.mapped.cells, cell_name, spare_type)
                if pin_map is None:
                    continue
                for name in names:
                    if name not in free:
                        continue
                    rank = (distance(self.spare_place(name), aim) + self.type_cost(gate, cell_name, spare_type), name)
                    if best is None or rank < best[0]:
                        best = (rank, name, pin_map)
            if best is None:
                self.missing.append(f"{gate} ({cell_name})")
                continue
            _rank, name, pin_map = best
            free.discard(name)
            chosen[gate] = (name, pin_map)

        # moves to free spares while the wire shrinks
        for _ in range(4):
            improved = False
            for gate in sorted(chosen):
                cell_name = netlist.instances[gate][0]
                current = chosen[gate]
                now = self.wire(gate, chosen) + self.type_cost(gate, cell_name, self.spares.cells[current[0]][1])
                for spare_type, names in free_by_type.items():
                    pin_map = substitute(self.mapped.cells, cell_name, spare_type)
                    if pin_map is None:
                        continue
                    extra = self.type_cost(gate, cell_name, spare_type)
                    for name in names:
                        if name not in free:
                            continue
                        chosen[gate] = (name, pin_map)
                        cost = self.wire(gate, chosen) + extra
                        if cost < now - 1e-6:
                            free.add(current[0])
                            free.discard(name)
                            current = chosen[gate]
                            now = cost
                            improved = True
                        else:
                            chosen[gate] = current
            if not improved:
                break

        # swaps of two gates' spares, where either type serves the other
        for _ in range(4):
            improved = False
            for first, second in itertools.combinations(sorted(chosen), 2):
                first_map = substitute(self.mapped.cells, netlist.instances[first][0],
                                       self.spares.cells[chosen[second][0]][1])
                second_map = substitute(self.mapped.cells, netlist.instances[second][0],
                                        self.spares.cells[chosen[first][0]][1])
                if first_map is None or second_map is None:
                    continue
                def pair_cost():
                    return sum(self.wire(gate, chosen) + self.type_cost(gate, netlist.instances[gate][0],
                                                                        self.spares.cells[chosen[gate][0]][1])
                               for gate in (first, second))
                before = pair_cost()
                old_first, old_second = chosen[first], chosen[second]
                chosen[first] = (old_second[0], first_map)
                chosen[second] = (old_first[0], second_map)
                if pair_cost() < before - 1e-6:
                    improved = True
                else:
                    chosen[first], chosen[second] = old_first, old_second
            if not improved:
                break
        # a gate left beyond the reach takes a spare within it from another
        # gate that can move to a free spare within its own reach, where the
        # slack-weighted wire of the two grows by no more than RELOCATE_WIRE_UM:
        # the greedy order and the moves above weigh wire alone and once left
        # three NAND2 gates 26 to 29 um from their spares while a free NAND2
        # stood within reach of a gate holding a nearer one (run e24); without
        # the bound on the wire, moves of that kind cost up to 63 ps of setup
        # (runs e23 and e25). Each gate moves once at most.
        def near(spare, gate):
            return distance(self.spare_place(spare), aims[gate]) <= self.reach_um

        def pair_wire(first, second):
            return sum(self.wire(g, chosen) + self.type_cost(g, netlist.instances[g][0],
                                                             self.spares.cells[chosen[g][0]][1])
                       for g in (first, second))

        settled = set()
        for gate in sorted(chosen):
            if gate in settled or near(chosen[gate][0], gate):
                continue
            cell_name = netlist.instances[gate][0]
            options = []
            for other, (held, _map) in sorted(chosen.items()):
                if other == gate or other in settled or not near(held, gate):
                    continue
                gate_map = substitute(self.mapped.cells, cell_name, self.spares.cells[held][1])
                if gate_map is None:
                    continue
                other_name = netlist.instances[other][0]
                for spare_type, names in sorted(free_by_type.items()):
                    other_map = substitute(self.mapped.cells, other_name, spare_type)
                    if other_map is None:
                        continue
                    for name in names:
                        if name in free and near(name, other):
                            options.append((distance(self.spare_place(name), aims[other]), other, held, gate_map,
                                            name, other_map))
            for _distance, other, held, gate_map, name, other_map in sorted(
                    options, key=lambda item: (item[0], item[1], item[2], item[4])):
                before = pair_wire(gate, other)
                old_gate, old_other = chosen[gate], chosen[other]
                chosen[other] = (name, other_map)
                chosen[gate] = (held, gate_map)
                after = pair_wire(gate, other)
                if after <= before + RELOCATE_WIRE_UM:
                    print(f"eco patch: {gate} takes {held} within reach from {other}, which moves to {name}; "
                          f"weighted wire {before:.1f} to {after:.1f} um")
                    free.add(old_gate[0])
                    free.discard(name)
                    settled.update((gate, other))
                    break
                chosen[gate], chosen[other] = old_gate, old_other

        self.chosen = chosen
        self.free = free
        self.free_by_type = free_by_type
        self.buffer_loads(aims)
        self.copy_weak_inputs(aims)

        for gate, (spare, _pin_map) in sorted(chosen.items()):
            away = distance(self.spare_place(spare), aims[gate])
            if away > self.reach_um:
                self.findings.append(f"{gate} ({netlist.instances[gate][0]}) has no free spare within "
                                     f"{self.reach_um:.0f} um of where it is needed; {spare} "
                                     f"({self.spares.cells[spare][1]}) lies {away:.1f} um away")
        self.aims = aims
        self.remap(chosen)
        self.bind()

    def remap(self, chosen):
        """Spares whose two inputs the held route could not both reach take
        another pin map of the same function, with one of them tied."""
        for entry in getattr(self, "remaps", []):
            if len(entry) != 3:
                raise PatchError(f"a remap is 'SPARE PIN PIN', not {' '.join(entry)}")
            spare, first, second = entry
            gate = next((gate for gate, (name, _pin_map) in chosen.items() if name == spare), None)
            if gate is None:
                continue
            cell_name = self.mapped.netlist.instances[gate][0]
            pin_map = substitute_apart(self.mapped.cells, cell_name, self.spares.cells[spare][1], (first, second))
            if pin_map is None:
                raise PatchError(f"{spare} has no pin map for {cell_name} that keeps {first} or {second} tied")
            chosen[gate] = (spare, pin_map)
            tied = sorted(pin for pin, (kind, _item) in pin_map.items() if kind == "const")
            print(f"eco patch: {spare} serves {cell_name} with {' '.join(tied)} tied, to keep {first} and {second} apart")

    def type_cost(self, gate, cell_name, spare_type):
        """Microns a spare of another type, or a weak one for many loads, must
        lie nearer than the gate's own type to be taken."""
        cost = 0.0 if spare_type == cell_name else OTHER_TYPE_UM
        if re.match(r"^X(N)?OR", spare_type) and re.match(r"^(INV|BUF)", cell_name):
            cost += SLOW_TYPE_UM
        if gate is not None:
            netlist = self.mapped.netlist
            _cell, pins = netlist.instances[gate]
            outputs = [index for pin, index in pins.items() if pin in self.mapped.cells[cell_name].outputs]
            loads = sum(len(self.net_pins[index]) - 1 + sum(1 for net in self.base_loads.values() if net == index)
                        for index in outputs)
            if loads >= HEAVY_FANOUT and drive_strength(spare_type) < 2:
                cost += WEAK_DRIVE_UM
        return cost

    def nearest(self, cell_name, aim):
        best = None
        for spare_type, names in self.free_by_type.items():
            pin_map = substitute(self.mapped.cells, cell_name, spare_type)
            if pin_map is None:
                continue
            for name in names:
                if name not in self.free:
                    continue
                rank = (distance(self.spare_place(name), aim) + self.type_cost(None, cell_name, spare_type), name)
                if best is None or rank < best[0]:
                    best = (rank, name, pin_map)
        return best

    def buffer_loads(self, aims):
        """Loads of a patch net that a spare could not drive are split by
        place into groups, each behind a buffer on a spare among them, with
        a root buffer beside the driver where the groups lie apart."""
        netlist = self.mapped.netlist
        cells = self.mapped.cells
        driven = {}
        for gate in list(self.chosen):
            cell_name, pins = netlist.instances[gate]
            for pin in cells[cell_name].outputs:
                if pin in pins:
                    driven[pins[pin]] = gate
        for index, driver in sorted(driven.items()):
            loads = []
            for gate in self.net_pins[index]:
                if gate == driver or gate not in self.chosen:
                    continue
                cell_name, pins = netlist.instances[gate]
                for pin, net in pins.items():
                    if net == index and pin in cells[cell_name].inputs:
                        loads.append((self.spare_place(self.chosen[gate][0]), gate, pin))
            loads += [(self.pin_place(pin), None, pin) for pin, net in self.base_loads.items() if net == index]
            here = self.spare_place(self.chosen[driver][0])
            if len(loads) < 2 or load_capacitance([here] + [load[0] for load in loads]) <= DRIVE_LIMIT_FF:
                continue
            groups = split_loads(loads)
            if len(groups) < 2:
                continue
            # the group with the least slack stays on the driver; the others
            # get buffers
            def group_slack(group):
                values = []
                for _place, load, pin in group:
                    if load is not None:
                        values.append(self.gate_slack.get(load, float("inf")))
                    else:
                        base_net = self.base.netlist.net_names[self.base.netlist.instances[pin[0]][1][pin[1]]]
                        values.append(self.pin_timing.get(f"{pin[0]}/{pin[1]}",
                                                          self.net_timing.get(base_net, (0.0, float("inf"))))[1])
                return min(values)
            groups.sort(key=lambda group: (group_slack(group),
                                           distance(centre([load[0] for load in group]), here)))
            direct, groups = groups[0], groups[1:]
            source = index
            if load_capacitance([here] + [load[0] for load in direct]
                                + [centre([load[0] for load in group]) for group in groups]) > DRIVE_LIMIT_FF:
                root = self.add_buffer(index, here, aims)
                if root is None:
                    continue
                source = root
            for group in groups:
                out = self.add_buffer(source, centre([load[0] for load in group]), aims)
                if out is None:
                    continue
                for _place, load, pin in group:
                    if load is None:
                        self.base_loads[pin] = out
                        continue
                    load_pins = netlist.instances[load][1]
                    load_pins[pin] = out
                    if load not in self.net_pins[out]:
                        self.net_pins[out].append(load)
                    if all(net != index for net in load_pins.values()):
                        self.net_pins[index].remove(load)

    def copy_weak_inputs(self, aims):
        """A base net that a weak or heavily loaded inverter or buffer of the
        base drives, read by the patch far from that driver, is copied on a
        free spare of the same kind among the patch's loads, from the
        driver's own input where a strong gate drives that. A weak flop gets a
        buffer on a spare beside it for the patch's loads: write_q's x1
        output took 27 ps more with the patch's wire on it. The
        patch's wire then loads the stronger net ahead of it, not the weak
        cell: an INVx1 with the patch's wire on it reached 158 ps of slew and
        cost the patch 38 ps of setup."""
        netlist = self.mapped.netlist
        base = self.base.netlist
        for index in sorted(list(self.net_pins)):
            name = netlist.net_names[index]
            joined = netlist.joined.get(name, name)
            if joined not in self.mapped.inputs:
                continue
            loads = [gate for gate in self.net_pins[index] if gate in self.chosen]
            if not loads:
                continue
            driver = base.driver.get(self.mapped.inputs[joined])
            if not driver or driver[0] == "port":
                continue
            cell_name, connections = base.instances[driver[0]]
            kind = re.match(r"^(INV|BUF)", cell_name)
            inputs = [net for pin, net in connections.items() if pin != driver[1]]
            weak = drive_strength(cell_name) < 2 or len(base.loads.get(self.mapped.inputs[joined], [])) >= COPY_FANOUT
            aim = centre([self.spare_place(self.chosen[gate][0]) for gate in loads])
            here = self.instance_place(driver[0])
            if not weak or distance(here, aim) < COPY_MIN_UM:
                continue

            # the copy loads the driver's input net, so that net's own driver
            # must be a strong gate, never a flop or a port
            strong_source = False
            if kind and len(inputs) == 1:
                source_driver = base.driver.get(inputs[0])
                if source_driver and source_driver[0] != "port":
                    source_cell = base.instances[source_driver[0]][0]
                    strong_source = drive_strength(source_cell) >= 2 \
                        and not re.match(r"^(DFF|SDF|DHL|DLL|ICG)", source_cell)
            if strong_source:
                copy_cell = COPY_CELLS[kind.group(1)]
                best = self.nearest(copy_cell, aim)
                source_net = inputs[0]
            elif not re.match(r"^(DFF|SDF)", cell_name):
                continue
            else:
                # a weak flop gets a buffer on a spare beside it, which takes
                # the patch's wire off its output
                copy_cell = BUFFER_CELL
                best = self.nearest(copy_cell, here)
                if best is not None and distance(self.spare_place(best[1]), here) > ISOLATE_REACH_UM:
                    best = None
                source_net = self.mapped.inputs[joined]
            if best is None:
                continue
            number = len(self.copies)
            source = netlist.net(f"copy_source_{number}")
            self.mapped.inputs[f"copy_source_{number}"] = source_net
            out = netlist.net(f"copied_{number}")
            gate = f"copy_{number}"
            netlist.instances[gate] = (copy_cell, {"A": source, "Y": out})
            self.mapped.gates.append(gate)
            self.copies.append(gate)
            self.net_pins[source].append(gate)
            self.net_pins[out].append(gate)
            for load in loads:
                load_pins = netlist.instances[load][1]
                for pin, net in list(load_pins.items()):
                    if net == index:
                        load_pins[pin] = out
                self.net_pins[index].remove(load)
                self.net_pins[out].append(load)
            _rank, spare, pin_map = best
            self.free.discard(spare)
            self.chosen[gate] = (spare, pin_map)
            aims[gate] = aim if strong_source else here
            print(f"eco patch: {base.net_names[self.mapped.inputs[joined]]} of {driver[0]} ({cell_name}) "
                  f"{'copied' if strong_source else 'buffered'} on {spare} for {len(loads)} loads")

    def add_buffer(self, source, aim, aims):
        netlist = self.mapped.netlist
        number = len(self.mapped.buffers)
        gate = f"buffer_{number}"
        out = netlist.net(f"buffered_{number}")
        best = self.nearest(BUFFER_CELL, aim)
        if best is None:
            self.missing.append(f"{gate} ({BUFFER_CELL})")
            return None
        netlist.instances[gate] = (BUFFER_CELL, {"A": source, "Y": out})
        self.mapped.buffers.append(gate)
        self.mapped.gates.append(gate)
        self.net_pins[source].append(gate)
        self.net_pins[out].append(gate)
        _rank, spare, pin_map = best
        self.free.discard(spare)
        self.chosen[gate] = (spare, pin_map)
        aims[gate] = aim
        return out

    def spare_place(self, name):
        if name is None:
            return None
        _cluster, _cell, x, y = self.spares.cells[name]
        return (x, y)

    def wire(self, gate, chosen):
        netlist = self.mapped.netlist
        total = 0.0
        here = self.spare_place(chosen[gate][0])
        for index in netlist.instances[gate][1].values():
            points = [here]
            name = netlist.net_names[index]
            if name in self.mapped.inputs:
                points.append(self.net_place(self.mapped.inputs[name]))
            points += [self.pin_place(pin) for pin, net in self.base_loads.items() if net == index]
            points += [self.spare_place(chosen[other][0]) for other in self.net_pins[index]
                       if other != gate and other in chosen]
            total += self.net_weight.get(index, 1.0) * (max(p[0] for p in points) - min(p[0] for p in points)
                                                        + max(p[1] for p in points) - min(p[1] for p in points))
        return total

    # ------------------------------------------------------------------------
    # Connections in the base's names
    # ------------------------------------------------------------------------
    def bind(self):
        netlist = self.mapped.netlist
        base = self.base.netlist
        net_name = {}
        self.created = []
        constants = {}
        for name in self.mapped.ties:
            cell_name, pins = netlist.instances[name]
            for pin, index in pins.items():
                constants[index] = 1 if "HI" in cell_name else 0
        for name in (logic.CONST0, logic.CONST1):
            if name in netlist.nets:
                constants[netlist.nets[name]] = 1 if name == logic.CONST1 else 0

        # the spare's own output net, if it has one, carries the gate's output
        for gate, (spare, pin_map) in self.chosen.items():
            cell_name, pins = netlist.instances[gate]
            spare_pins = base.instances[spare][1]
            for spare_pin, (kind, pin) in pin_map.items():
                if kind == "output" and pin in pins and spare_pin in spare_pins and pins[pin] not in net_name:
                    net_name[pins[pin]] = base.net_names[spare_pins[spare_pin]]

        def name_of(index, near):
            if index in net_name:
                return net_name[index]
            name = netlist.net_names[index]
            joined = netlist.joined.get(name, name)
            if joined in self.mapped.inputs:
                return base.net_names[self.mapped.inputs[joined]]
            if index in constants:
                return self.tie_net(constants[index], near)
            created = f"eco_net_{len(self.created)}"
            self.created.append(created)
            net_name[index] = created
            return created

        self.connections = []
        for gate, (spare, pin_map) in sorted(self.chosen.items(), key=lambda item: item[1][0]):
            _cell_name, pins = netlist.instances[gate]
            cluster = self.spares.cells[spare][0]
            here = self.spare_place(spare)
            spare_pins = base.instances[spare][1]
            for spare_pin, (kind, item) in sorted(pin_map.items()):
                if kind == "const":
                    net = self.spares.ties[cluster].get("hi" if item else "lo", (None,))[0] \
                        or self.tie_net(item, here)
                elif item in pins:
                    net = name_of(pins[item], here)
                else:
                    continue
                current = spare_pins.get(spare_pin)
                if current is not None and base.net_names[current] == net:
                    continue
                self.connections.append((spare, spare_pin, net))
        for (instance, pin), index in sorted(self.base_loads.items()):
            if instance == "port":
                raise PatchError(f"output port {pin} would change; ports are not patched")
            self.connections.append((instance, pin, name_of(index, self.pin_place((instance, pin)))))

        # every net whose pins change is routed again
        for instance, pin, net in self.connections:
            self.rerouted.add(net)
            old_index = base.instances[instance][1].get(pin)
            if old_index is not None:
                self.rerouted.add(base.net_names[old_index])

    def tie_net(self, value, near):
        best = None
        for cluster, ties in self.spares.ties.items():
            entry = ties.get("hi" if value else "lo")
            if entry is None:
                continue
            name, x, y = entry
            rank = (distance((x, y), near), cluster)
            if best is None or rank < best[0]:
                best = (rank, name)
        if best is None:
            raise PatchError(f"the patch needs a constant {value} and no spare tie cell gives it")
        return best[1]


# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------
def tcl_word(text):
    return "{" + text + "}"


# Inputs of a spare that may trade nets, since the function is the same
SYMMETRIC_PINS = {
    "AO22": [("A1", "A2"), ("B1", "B2")],
    "AO21": [("A1", "A2")],
    "OA21": [("A1", "A2")],
    "NAND2": [("A", "B")],
    "NOR2": [("A", "B")],
    "AND2": [("A", "B")],
    "OR2": [("A", "B")],
    "XOR2": [("A", "B")],
}


def symmetric(cell_name, first, second):
    kind = re.match(r"^([A-Z]+\d*)x", cell_name)
    pairs = SYMMETRIC_PINS.get(kind.group(1), []) if kind else []
    return (first, second) in pairs or (second, first) in pairs


def swap_pins(placement, path):
    """Nets of two symmetric inputs of a spare trade places, where the held
    route could not reach both pins as first connected."""
    with open(path) as handle:
        swaps = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    remapped = {entry[0] for entry in getattr(placement, "remaps", [])}
    for swap in swaps:
        if len(swap) != 3:
            raise PatchError(f"{path}: a swap is 'SPARE PIN PIN', not {' '.join(swap)}")
        spare, first, second = swap
        if spare in remapped:
            continue
        cell_name = placement.spares.cells.get(spare, (None, None))[1]
        if cell_name is None or not symmetric(cell_name, first, second):
            raise PatchError(f"{path}: {first} and {second} of {spare} ({cell_name}) are not symmetric inputs")
        found = {pin: index for index, (instance, pin, _net) in enumerate(placement.connections)
                 if instance == spare and pin in (first, second)}
        if len(found) != 2:
            print(f"eco patch: {spare} {first} and {second} are not both connected, so they trade nothing")
            continue
        one, other = found[first], found[second]
        nets = placement.connections[one][2], placement.connections[other][2]
        placement.connections[one] = (spare, first, nets[1])
        placement.connections[other] = (spare, second, nets[0])
        print(f"eco patch: {spare} {first} and {second} trade nets ({nets[0]}, {nets[1]})")


def write_changes(out, points, patch, mapped, placement, base, spares):
    netlist = mapped.netlist
    used = []
    for gate, (spare, pin_map) in sorted(placement.chosen.items(), key=lambda item: item[1][0]):
        cluster, cell_name, x, y = spares.cells[spare]
        distance_um = distance((x, y), placement.aims[gate])
        tied = sorted(pin for pin, (kind, _item) in pin_map.items() if kind == "const")
        used.append({"spare": spare, "cell": cell_name, "as": mapped.netlist.instances[gate][0], "tied": tied,
                     "cluster": cluster, "x_um": round(x, 3), "y_um": round(y, 3),
                     "from_aim_um": round(distance_um, 1)})
    changes = {
        "points": sorted(points),
        "conditions_inside": [{"net": base.netlist.net_names[item.net], "value": item.value,
                               "pins": [f"{instance}/{pin}" for instance, pin in item.pins]}
                              for item in patch.rectifications],
        "spares": used,
        "connections": [{"instance": i, "pin": p, "net": n} for i, p, n in placement.connections],
        "nets_created": placement.created,
        "nets_rerouted": sorted(placement.rerouted),
        "findings": placement.findings,
        "spares_left_out": spares.avoided,
    }
    (out / "changes.json").write_text(json.dumps(changes, indent=1) + "\n")

    lines = ["# Generated by scripts/eco_patch.py: connections of the functional ECO", ""]
    lines.append("set eco_nets_created {")
    lines += [f"  {tcl_word(name)}" for name in placement.created]
    lines.append("}")
    lines.append("set eco_connections {")
    lines += [f"  {{{tcl_word(i)} {tcl_word(p)} {tcl_word(n)}}}" for i, p, n in placement.connections]
    lines.append("}")
    lines.append("set eco_nets_rerouted {")
    lines += [f"  {tcl_word(name)}" for name in sorted(placement.rerouted)]
    lines.append("}")
    (out / "changes.tcl").write_text("\n".join(lines) + "\n")

    report = ["Functional ECO change list, generated by scripts/eco_patch.py", ""]
    report.append(f"compare points changed  {len(points)}")
    report.append(f"spare cells used        {len(used)}")
    report.append(f"nets created            {len(placement.created)}")
    report.append(f"nets routed again       {len(placement.rerouted)}")
    if spares.avoided:
        report.append(f"spares left out         {' '.join(spares.avoided)} (route violations of an earlier patch)")
    report.append("")
    report += [f"point    {key}" + ("" if key in patch.outputs else "   (by a condition inside its old logic)")
               for key in sorted(points)]
    report.append("")
    report += [f"inside   {base.netlist.net_names[item.net]} takes {item.value} under its condition at "
               f"{len(item.pins)} pins" for item in patch.rectifications]
    report.append("")
    report += [f"spare    {item['spare']:<18} {item['cell']:<22} cluster {item['cluster']:>3}  "
               f"({item['x_um']:8.3f}, {item['y_um']:8.3f}) um  {item['from_aim_um']:6.1f} um from its aim"
               + (f"  as {item['as']}, {' '.join(item['tied'])} tied" if item['tied'] else "") for item in used]
    report.append("")
    report += [f"connect  {i}/{p} -> {n}" for i, p, n in placement.connections]
    report.append("")
    report += [f"reroute  {name}" for name in sorted(placement.rerouted)]
    if placement.findings:
        report.append("")
        report += [f"finding  {finding}" for finding in placement.findings]
    (out / "change_list.rpt").write_text("\n".join(report) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (PatchError, logic.LogicError) as error:
        sys.exit(f"eco patch: {error}")
