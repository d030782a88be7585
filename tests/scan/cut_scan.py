#!/usr/bin/env python3
# ============================================================================
# cut_scan.py : netlist copy with one scan connection cut
# ============================================================================
"""Copies a structural netlist and ties the SI pin of one scan flop low (the
Nth scan flop in the file, counted from 0), so that the scan shift test can
be seen to fail on a broken chain."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", type=int, default=100, help="which scan flop loses its SI")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    flops = list(re.finditer(r"^\s*SDF[HL]x\w+\s+(\\\S+|\S+)\s*\(.*?\);", text, re.M | re.S))
    if args.flop >= len(flops):
        print(f"cut_scan: the netlist has {len(flops)} scan flops")
        return 2
    flop = flops[args.flop]
    cut, count = re.subn(r"\.SI\s*\([^()]*\)", ".SI(1'b0)", flop.group(0))
    if count != 1:
        print(f"cut_scan: {flop.group(1)} has no SI connection")
        return 2
    Path(args.output).write_text(text[:flop.start()] + cut + text[flop.end():])
    print(f"cut_scan: SI of {flop.group(1).lstrip(chr(92))} tied low in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
