#!/usr/bin/env python3
# ============================================================================
# spare_hold_cells.py : hold cells spare at every corner
# ============================================================================
"""Count the hold cells that every corner's list names as spare."""

import sys
from pathlib import Path


def read_list(path):
    text = Path(path).read_text()
    cells = {}
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: expected a cell and its area, got '{line}'")
        cells[fields[0]] = float(fields[1])
    return cells


def main(argv):
    if len(argv) < 2:
        print("usage: spare_hold_cells.py LIST LIST...", file=sys.stderr)
        return 2
    try:
        lists = [read_list(path) for path in argv]
    except (OSError, ValueError) as error:
        print(f"spare hold cells: {error}", file=sys.stderr)
        return 1
    common = set(lists[0]).intersection(*lists[1:])
    area = sum(lists[0][name] for name in common)
    counts = ", ".join(f"{len(cells)} in {Path(path).name}" for path, cells in zip(argv, lists))
    print(f"spare hold cells: {len(common)} spare at every corner ({area:.1f} um2); {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
