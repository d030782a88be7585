#!/usr/bin/env python3
# ============================================================================
# test_spare_inventory.py : spare check on built good and bad layouts
# ============================================================================
"""Builds a small layout with one spare cluster in a temporary folder, as
planned and then with one fault each, and expects the check to pass the
first and fail every fault."""

import csv
import os
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
PLATFORM = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))


def layout(far=10.0, flop=True, tielo=True, untie=False, used=False, used_flop=False, clock=True):
    """Two logic cells, one of them far um east of a cluster of three gates,
    a flop and two tie cells. An ECO takes the inverter into use with used,
    and the flop with used_flop."""
    spares = [("spare_c0_tielo", "TIELOx1", 5000), ("spare_c0_tiehi", "TIEHIx1", 5162),
              ("spare_c0_0", "NAND2x1", 5324), ("spare_c0_1", "INVx1", 5540), ("spare_c0_2", "NOR2x1", 5702)]
    if flop:
        spares.append(("spare_c0_ff0", "DFFHQNx1", 5918))
    if not tielo:
        spares = spares[1:]
    east = 6998 + round(far * 1000)
    components = [f"    - u_near BUFx2_ASAP7_75t_R + PLACED ( 7000 5130 ) N ;",
                  f"    - u_far INVx1_ASAP7_75t_R + PLACED ( {east} 5130 ) N ;",
                  "    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 5130 ) N ;"]
    components += [f"    - {name} {cell}_ASAP7_75t_R + FIXED ( {x} 5130 ) N ;" for name, cell, x in spares]

    low = ["( spare_c0_0 A )", "( spare_c0_2 A )"] + (["( spare_c0_ff0 D )"] if flop and not used_flop else [])
    if tielo:
        low.insert(0, "( spare_c0_tielo L )")
    if not untie and not used:
        low.append("( spare_c0_1 A )")
    nets = [f"    - spare_c0_lo {' '.join(low)} + USE SIGNAL ;",
            "    - spare_c0_hi ( spare_c0_tiehi H ) ( spare_c0_0 B ) ( spare_c0_2 B ) + USE SIGNAL ;",
            "    - in ( PIN in ) ( u_near A ) " + ("( spare_c0_1 A ) " if used else "")
            + ("( spare_c0_ff0 D ) " if used_flop else "") + "+ USE SIGNAL ;",
            "    - near_out ( u_near Y ) " + ("" if used else "( u_far A ) ") + "+ USE SIGNAL ;"]
    if used:
        nets.append("    - eco_out ( spare_c0_1 Y ) ( u_far A ) + USE SIGNAL ;")
    if flop and clock:
        nets.append("    - clk ( PIN clk ) ( spare_c0_ff0 CLK ) + USE CLOCK ;")
    rows = "\n".join(f"ROW row{i} asap7sc7p5t 540 {540 + 270 * i} {'N' if i % 2 == 0 else 'FS'} "
                     f"DO 1200 BY 1 STEP 54 0 ;" for i in range(37))
    return f"""VERSION 5.8 ;
DESIGN bme_chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 66000 11070 ) ;
{rows}
COMPONENTS {len(components)} ;
{chr(10).join(components)}
END COMPONENTS
NETS {len(nets)} ;
{chr(10).join(nets)}
END NETS
END DESIGN
"""


# Each fault with the start of the failure it must give
CASES = {
    "as planned": ({}, [], None),
    "spare used by an ECO": ({"used": True}, ["--min-count", "3"], None),
    "spares in use leave too few free": ({"used": True}, [], "3 free spares, 4 required"),
    "spare flop in use leaves none free": ({"used_flop": True}, ["--min-count", "3"], "0 of 3 free spares are flops"),
    "logic cell 30 um from the cluster": ({"far": 30.0}, [], "1 logic cells lie farther"),
    "fewer spares than the level needs": ({}, ["--min-count", "5"], "4 free spares, 5 required"),
    "no spare flop": ({"flop": False}, ["--min-count", "3"], "0 of 3 free spares are flops"),
    "spare input untied": ({"untie": True}, [], "1 spares with tie"),
    "tie cell missing": ({"tielo": False}, [], "1 tie nets without"),
    "spare flop without a clock": ({"clock": False}, [], "1 spares with tie"),
}


def run(folder, def_text, options):
    (folder / "layout.def").write_text(def_text)
    result = subprocess.run(
        [sys.executable, str(HERE / "spare_inventory.py"), "--level", "bme_chain",
         "--def", str(folder / "layout.def"), "--platform", str(PLATFORM),
         "--csv", str(folder / "spares.csv"), *options],
        capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    passed = failed = 0

    def verdict(case, ok, output):
        nonlocal passed, failed
        if ok:
            passed += 1
            print(f"ok    {case}")
        else:
            failed += 1
            print(f"FAIL  {case}\n{output}")

    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        for case, (changes, options, failure) in CASES.items():
            code, output = run(folder, layout(**changes), ["--check", "--min-count", "4", *options])
            failures = [line for line in output.splitlines() if line.startswith("spare_inventory: FAIL")]
            if failure is None:
                ok = code == 0 and not failures
            else:
                ok = code == 1 and len(failures) == 1 and failures[0].startswith(f"spare_inventory: FAIL {failure}")
            verdict(case, ok, f"exit {code}, expected the failure '{failure}'\n{output}")

        # Inventory rows and the net that a used spare drives
        code, output = run(folder, layout(used=True), [])
        with (folder / "spares.csv").open() as handle:
            first = handle.readline()
            rows = {row["instance"]: row for row in csv.DictReader(handle)}
        ok = (code == 0 and first.startswith("# generated by scripts/spare_inventory.py")
              and len(rows) == 6 and rows["spare_c0_1"]["used"] == "yes"
              and rows["spare_c0_1"]["drives"] == "eco_out" and rows["spare_c0_0"]["used"] == "no"
              and rows["spare_c0_ff0"]["x_um"] == "5.918" and rows["spare_c0_ff0"]["cluster"] == "0")
        verdict("inventory of a layout with a used spare", ok, output)

        # An inventory of a layout without spares cannot be made
        bare = "\n".join(line for line in layout().splitlines() if "spare_" not in line)
        code, output = run(folder, bare, [])
        verdict("inventory of a layout without spares", code == 2, f"exit {code}, expected 2\n{output}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
