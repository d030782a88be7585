#!/usr/bin/env python3
# ============================================================================
# test_eco_slacks.py : slack table of the ECO on good and bad reports
# ============================================================================
"""Writes two small sign-off reports in a temporary folder, as the runs give
them and then with one fault each, and expects the table on the first and
a failure on every fault."""

import json
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
BASE_DEF = "build/flow/bme_top/final.def"


def report(name, shift_ns, digest="aa11"):
    figures = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "FF", "TT"):
            figures[f"setup_slack_{mode}_{corner}_ns"] = 0.040 + shift_ns
            figures[f"hold_slack_{mode}_{corner}_ns"] = 0.005
    return {"name": name, "top": "bme_top", "verdict": "PASS", "figures": figures,
            "inputs": {BASE_DEF: digest}}


def without(data, key):
    del data["figures"][key]
    return data


def with_figure(data, key, value):
    data["figures"][key] = value
    return data


# Each changed report with the start of the failure it must give, or None
CASES = {
    "as the runs give them": (report("bme_top.eco", -0.037), 0, None),
    "hold figure missing after": (without(report("bme_top.eco", 0.0), "hold_slack_shift_TT_ns"), 1,
                                  "hold_slack_shift_TT_ns is missing"),
    "setup figure not a number": (with_figure(report("bme_top.eco", 0.0), "setup_slack_func_SS_ns", None), 1,
                                  "setup_slack_func_SS_ns is missing"),
    "another base layout": (report("bme_top.eco", 0.0, digest="bb22"), 1, "the runs read different copies"),
}


def run(folder, changed):
    (folder / "base.json").write_text(json.dumps(report("bme_top", 0.0)))
    (folder / "changed.json").write_text(changed)
    result = subprocess.run(
        [sys.executable, str(HERE / "eco_slacks.py"), "--base", str(folder / "base.json"),
         "--changed", str(folder / "changed.json"), "--base-def", BASE_DEF, "--output", str(folder / "slacks.txt")],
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
        for case, (changed, code_expected, failure) in CASES.items():
            (folder / "slacks.txt").unlink(missing_ok=True)
            code, output = run(folder, json.dumps(changed))
            failures = [line for line in output.splitlines() if line.startswith("eco_slacks: FAIL")]
            if failure is None:
                rows = (folder / "slacks.txt").read_text().splitlines() if code == 0 else []
                ok = (code == 0 and not failures and len([row for row in rows if row.startswith(("func", "shift"))]) == 6
                      and any(row.split()[:5] == ["func", "SS", "+40.000", "+3.000", "-37.000"] for row in rows))
            else:
                ok = (code == code_expected and len(failures) == 1 and failure in failures[0]
                      and not (folder / "slacks.txt").exists())
            verdict(case, ok, f"exit {code}, expected {code_expected} and '{failure}'\n{output}")

        code, output = run(folder, "{ not json")
        verdict("unreadable report", code == 2, f"exit {code}, expected 2\n{output}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
