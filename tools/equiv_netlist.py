# ============================================================================
# equiv_netlist.py : netlist copy prepared for the equivalence check
# ============================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit(f"equiv_netlist: {message}")


def remove_port(text, top, port):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        fail(f"module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        fail(f"port {port} not in the header of {top}")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

    # The port becomes an internal net, so its drivers stay and read nothing
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        fail(f"no output declaration of {port}")
    return text


def drop_cells(text, cell):
    # Physical-only cells carry no pins in the netlist; one with a connection
    # is a logic cell under that name and must not be dropped
    connected = re.search(r"^\s*" + re.escape(cell) + r"\s+\S+\s*\(\s*\.", text, re.M)
    if connected:
        fail(f"an instance of {cell} has connections")
    return re.subn(r"^\s*" + re.escape(cell) + r"\s+\S+\s*\(\s*\)\s*;\n", "", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cell", action="append", default=[])
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    for port in args.remove_port:
        text = remove_port(text, args.top, port)

    dropped = 0
    for cell in args.drop_cell:
        text, count = drop_cells(text, cell)
        dropped += count

    with open(args.copy, "w") as handle:
        handle.write(text)

    print(f"netlist copy: {len(args.remove_port)} ports removed, {dropped} physical cells dropped")


if __name__ == "__main__":
    main()
