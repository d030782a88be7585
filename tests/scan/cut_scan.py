#!/usr/bin/env python3
# ============================================================================
# cut_scan.py : netlist copy with one scan connection broken
# ============================================================================
"""Copies a structural netlist with the SI pin of one scan flop (the Nth in
the file, counted from 0) tied low, or with --move-to M, connected to the
net on the SI pin of the Mth scan flop instead, so that the scan shift test
can be seen to fail on a broken chain."""

import argparse
import re
import sys
from pathlib import Path

SCAN_INPUT = re.compile(r"\.SI\s*\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", type=int, default=100, help="which scan flop loses its SI")
    parser.add_argument("--move-to", type=int, help="take the SI net of this scan flop instead of a tie")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    flops = list(re.finditer(r"^\s*SDF[HL]x\w+\s+(\\\S+|\S+)\s*\(.*?\);", text, re.M | re.S))
    for index in (args.flop, args.move_to):
        if index is not None and index >= len(flops):
            print(f"cut_scan: the netlist has {len(flops)} scan flops")
            return 2
    flop = flops[args.flop]
    name = flop.group(1).lstrip("\\")

    if args.move_to is None:
        net, action = "1'b0", f"SI of {name} tied low"
    else:
        source = SCAN_INPUT.search(flops[args.move_to].group(0))
        if source is None:
            print(f"cut_scan: {flops[args.move_to].group(1)} has no SI connection")
            return 2
        net = source.group(1).strip()
        action = f"SI of {name} moved to {net}, the SI net of {flops[args.move_to].group(1).lstrip(chr(92))}"

    cut, count = SCAN_INPUT.subn(f".SI({net})", flop.group(0))
    if count != 1:
        print(f"cut_scan: {name} has no SI connection")
        return 2
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text[:flop.start()] + cut + text[flop.end():])
    print(f"cut_scan: {action} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
