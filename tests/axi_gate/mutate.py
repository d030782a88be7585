#!/usr/bin/env python3
# ============================================================================
# mutate.py : bad copies of the AXI reset gate
# ============================================================================

import argparse
import pathlib
import sys

# name: (file, original line, bad line)
MUTANTS = {
    # gate released by the synchronizer, without the stretch
    "stretch": (
        "top_clkrst.sv",
        "  assign axi_reset = ~axi_rst_sync_n | axi_reset_hold;",
        "  assign axi_reset = ~axi_rst_sync_n;",
    ),
    # AXI reset synchronizer fed from the core reset
    "reset": (
        "top_clkrst.sv",
        "    .d    (axi_rst_n),",
        "    .d    (core_rst_n),",
    ),
}

parser = argparse.ArgumentParser(description="Write one bad copy of the RTL.")
parser.add_argument("mutant", choices=sorted(MUTANTS))
parser.add_argument("rtl", type=pathlib.Path)
parser.add_argument("out", type=pathlib.Path)
args = parser.parse_args()

name, original, bad = MUTANTS[args.mutant]
text = (args.rtl / name).read_text()

# The line must be found exactly once, or the copy would not be the bad input
count = text.count(original + "\n")
if count != 1:
    sys.exit(f"mutate: {args.mutant}: line found {count} times in {args.rtl / name}")

args.out.mkdir(parents=True, exist_ok=True)
(args.out / name).write_text(text.replace(original + "\n", bad + "\n"))
print(f"mutate: {args.mutant}: {args.out / name}")
print(f"  - {original.strip()}")
print(f"  + {bad.strip()}")
