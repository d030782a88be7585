#!/usr/bin/env python3
# ============================================================================
# test_check_slvt.py : SLVT share check on built netlists and layouts
# ============================================================================
"""Writes small netlists and a DEF with a known SLVT share into a temporary
folder and expects the check to pass, fail or refuse each."""

import subprocess
import sys
import tempfile
from pathlib import Path

CHECK = Path(__file__).resolve().parent / "check_slvt.py"


def netlist(slvt, others):
    cells = [f"  INVx1_ASAP7_75t_SL u_sl{i} (.A(a), .Y(y{i}));" for i in range(slvt)]
    cells += [f"  NAND2xp5_ASAP7_75t_R u_r{i} (.A(a), .B(a), .Y(z{i}));" for i in range(others)]
    cells += ["  TAPCELL_ASAP7_75t_R TAP_0 ();"] * 20
    return "module level (a);\n  input a;\n" + "\n".join(cells) + "\nendmodule\n"


def layout(slvt, others):
    cells = [f"    - u_sl{i} BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;" for i in range(slvt)]
    cells += [f"    - u_l{i} BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;" for i in range(others)]
    return (f"VERSION 5.8 ;\nDESIGN level ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"COMPONENTS {len(cells)} ;\n" + "\n".join(cells) + "\nEND COMPONENTS\nEND DESIGN\n")


def run(*levels):
    arguments = [sys.executable, str(CHECK)]
    for name, path, copies in levels:
        arguments += ["--level", name, str(path), str(copies)]
    return subprocess.run(arguments, capture_output=True, text=True).returncode


def main():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        (folder / "low.v").write_text(netlist(30, 70))
        (folder / "high.v").write_text(netlist(40, 60))
        (folder / "low.def").write_text(layout(10, 90))
        (folder / "high.def").write_text(layout(33, 67))
        (folder / "empty.v").write_text("module level (a);\n  input a;\nendmodule\n")

        # Four copies of a 40% partition against a 10% top: the whole is over
        # the limit as well as the partition
        cases = {
            "shares under the limit": (0, [("chain", "low.v", 4), ("top", "low.def", 1)]),
            "a level over the limit": (1, [("chain", "high.v", 4), ("top", "low.def", 1)]),
            "a layout over the limit": (1, [("top", "high.def", 1)]),
            "a netlist without cells": (2, [("chain", "empty.v", 4)]),
            "a missing file": (2, [("chain", "missing.v", 4)]),
        }
        for name, (expected, levels) in cases.items():
            status = run(*[(level, folder / path, copies) for level, path, copies in levels])
            verdict = "ok" if status == expected else "WRONG"
            print(f"test_check_slvt: {name}: exit {status}, expected {expected}  {verdict}")
            if status != expected:
                failures.append(name)

    if failures:
        print(f"test_check_slvt: FAIL ({', '.join(failures)})")
        return 1
    print("test_check_slvt: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
