#!/usr/bin/env python3
# ============================================================================
# signoff_excerpts.py : short excerpts of sign-off reports
# ============================================================================

import argparse
import json
import pathlib
import sys

# Items worth keeping, by check; every check keeps its status line
KEPT_ITEMS = {
    "bench":    ["run/test=all_resets"],
    "coverage": ["lines", "branches"],
    "mutants":  ["all", "control"],
    "gatesim":  ["synth/test=all_resets", "final/test=all_resets"],
    "power":    ["total"],
    "ir":       ["drop/VDD", "drop/VSS"],
    "slack":    ["setup/func/SS", "output_setup/func/SS", "hold/func/FF", "output_hold/func/FF"],
    "clocks":   ["port_skew/func/SS/core_clk"],
}
RELEASE_CHECKS = ["record", "slack", "clocks"]
WIDTH = 160


def excerpt(path, title, release):
    report = json.loads(path.read_text())
    build = str(path.parents[2].resolve())
    lines = [f"== {title} ({path}): {report['verdict']}"]
    for name, check in report["checks"].items():
        if release and name not in RELEASE_CHECKS:
            continue
        lines.append(f"{check['status'].upper():5s} {name}")
        if release:
            continue
        items = {item["name"]: item for item in check["items"]}
        for wanted in KEPT_ITEMS.get(name, []):
            if wanted not in items:
                sys.exit(f"signoff_excerpts: {path} has no item {wanted} under {name}")
            text = f"{wanted}: {items[wanted]['text']}".replace(build, "build")
            lines.append("      " + text[:WIDTH])
    return lines


def main():
    parser = argparse.ArgumentParser(description="excerpts of sign-off reports")
    parser.add_argument("--header", required=True, help="first line of the file")
    parser.add_argument("--run", nargs=2, action="append", default=[], metavar=("REPORT", "TITLE"),
                        help="a whole run's report.json and its title")
    parser.add_argument("--release", nargs=2, action="append", default=[], metavar=("REPORT", "TITLE"),
                        help="a release run's report.json and its title")
    args = parser.parse_args()

    lines = [args.header, ""]
    for report, title in args.run:
        lines += excerpt(pathlib.Path(report), title, False)
    if args.release:
        lines.append("")
    for report, title in args.release:
        lines += excerpt(pathlib.Path(report), title, True)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
