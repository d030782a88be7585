#!/usr/bin/env python3
# ============================================================================
# check_slvt.py : share of SLVT cells per level and overall
# ============================================================================
"""Counts the standard cells of each level's netlist (Verilog) or layout
(DEF) and the share whose master ends in _SL, per level and over the whole
with each level counted as often as it is placed. Physical cells (taps,
fill, decap) and macros are not counted. Exit status 1 when a share is over
the limit, 2 when the check cannot run."""

import argparse
import gzip
import re
import sys

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLERxp5")
LIMIT_PCT = 32.0


def masters_of_verilog(text):
    """Master of every cell instance in a structural netlist."""
    masters = []
    for match in re.finditer(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(", text, re.M):
        master = match.group(1)
        if CELL_SUFFIX.search(master):
            masters.append(master)
    return masters


def masters_of_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    return [m.group(1) for m in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
            if CELL_SUFFIX.search(m.group(1))]


def count(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    is_def = re.search(r"^DESIGN\s+\S+\s*;", text, re.M) is not None
    masters = masters_of_def(text) if is_def else masters_of_verilog(text)
    masters = [m for m in masters if not m.startswith(PHYSICAL)]
    if not masters:
        raise ValueError(f"{path} holds no standard cells")
    slvt = sum(1 for m in masters if m.endswith("_SL"))
    return len(masters), slvt


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "FILE", "COPIES"),
                        help="a level's netlist or DEF and how often it is placed")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share, percent")
    args = parser.parse_args()

    total = total_slvt = 0
    failed = False
    print(f"{'level':<12} {'copies':>6} {'cells':>8} {'SLVT':>8} {'share':>7}")
    for name, path, copies in args.level:
        try:
            cells, slvt = count(path)
            copies = int(copies)
        except (OSError, ValueError) as error:
            print(f"check_slvt: cannot run: {error}")
            return 2
        share = 100.0 * slvt / cells
        verdict = "pass" if share <= args.limit else "FAIL"
        failed |= share > args.limit
        print(f"{name:<12} {copies:>6} {cells:>8} {slvt:>8} {share:>6.1f}%  {verdict}")
        total += copies * cells
        total_slvt += copies * slvt

    share = 100.0 * total_slvt / total
    verdict = "pass" if share <= args.limit else "FAIL"
    failed |= share > args.limit
    print(f"{'whole':<12} {'':>6} {total:>8} {total_slvt:>8} {share:>6.1f}%  {verdict}")
    print(f"check_slvt: {'FAIL' if failed else 'PASS'} (limit {args.limit:g}% of cells)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
