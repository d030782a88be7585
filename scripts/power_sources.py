#!/usr/bin/env python3
# ============================================================================
# power_sources.py : feed points of the top's supply nets from its DEF
# ============================================================================
"""Write the [power] block of the top's sign-off from a routed or placed DEF.

The chip's grid feeds each rail at pads on a square lattice. Every pad gets
points on each top-layer strap of its net that runs under it, so that the
drop is judged with the pad's real width.
"""

import argparse
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")


class SourceError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def read_def(path, layer):
    """Return the die box and the straps of each supply net on one layer, in microns."""
    text = Path(path).read_text()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise SourceError(f"{path}: no UNITS DISTANCE MICRONS line")
    scale = float(units.group(1))

    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not die:
        raise SourceError(f"{path}: no DIEAREA line")
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    die_box = (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)

    section = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.M | re.S)
    if not section:
        raise SourceError(f"{path}: no SPECIALNETS section")

    straps = {net: [] for net in NETS}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1) not in straps:
            continue
        net = head.group(1)
        for box in wire_boxes(statement, layer):
            straps[net].append(tuple(value / scale for value in box))

    for net in NETS:
        if not straps[net]:
            raise SourceError(f"{path}: net {net} has no wires on {layer}")
    return die_box, straps


def wire_boxes(statement, layer):
    """Rectangles of one layer in a special net's routing, in database units.

    A path's segments end flush with its points, which is the default of
    special wiring.
    """
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    boxes = []
    index = 0
    while index < len(tokens):
        token = tokens[index]

        if token == "RECT" and index + 1 < len(tokens) and tokens[index - 1] == "+":
            rect_layer = tokens[index + 1]
            numbers = []
            index += 2
            while len(numbers) < 4 and index < len(tokens):
                if tokens[index] not in "()":
                    numbers.append(int(tokens[index]))
                index += 1
            if rect_layer == layer:
                x1, y1, x2, y2 = numbers
                boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            continue

        if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            index += 1
            if token == "SHIELD":
                index += 1
            wire_layer = tokens[index]
            width = int(tokens[index + 1])
            index += 2
            while index < len(tokens) and tokens[index] == "+":
                index += 3 if tokens[index + 1] in ("SHAPE", "STYLE", "MASK") else 2
            points = []
            last = None
            while index < len(tokens) and tokens[index] == "(":
                x_token, y_token = tokens[index + 1], tokens[index + 2]
                x = last[0] if x_token == "*" else int(x_token)
                y = last[1] if y_token == "*" else int(y_token)
                index += 3
                while tokens[index] != ")":
                    index += 1
                index += 1
                points.append((x, y))
                last = (x, y)
            if wire_layer == layer:
                half = width // 2
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    if x1 == x2:
                        boxes.append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
                    elif y1 == y2:
                        boxes.append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
            continue

        index += 1
    return boxes


# ----------------------------------------------------------------------------
# Pad lattice
# ----------------------------------------------------------------------------
def lattice(low, high, pitch, pad):
    """Pad centres of both nets along one axis, VDD at even positions.

    The joint lattice of both nets (half the pitch) is centred on the die, so
    opposite edges keep the same margin to the last pad row, and every pad
    lies wholly on the die.
    """
    step = pitch / 2
    count = int((high - low - pad) // step) + 1
    if count < 2:
        raise SourceError(f"the die is too small for pads of both nets ({high - low:.3f} um)")
    first = low + (high - low - (count - 1) * step) / 2
    return [round(first + step * index, 3) for index in range(count)]


def pads(die_box, pitch, pad):
    x_values = lattice(die_box[0], die_box[2], pitch, pad)
    y_values = lattice(die_box[1], die_box[3], pitch, pad)
    result = {}
    for parity, net in enumerate(NETS):
        result[net] = [(x, y) for x in x_values[parity::2] for y in y_values[parity::2]]
    return result


# ----------------------------------------------------------------------------
# Points on the straps under each pad
# ----------------------------------------------------------------------------
def pad_points(centre, straps, pad, spacing):
    """Points every `spacing` um along each strap whose centre line runs under the pad."""
    cx, cy = centre
    half = pad / 2
    count = int(pad // spacing)
    offsets = [-(count - 1) * spacing / 2 + spacing * index for index in range(count)]
    points = set()
    for x1, y1, x2, y2 in straps:
        vertical = (y2 - y1) >= (x2 - x1)
        if vertical:
            line = (x1 + x2) / 2
            if abs(line - cx) > half:
                continue
            for offset in offsets:
                y = cy + offset
                if y1 <= y <= y2:
                    points.add((round(line, 3), round(y, 3)))
        else:
            line = (y1 + y2) / 2
            if abs(line - cy) > half:
                continue
            for offset in offsets:
                x = cx + offset
                if x1 <= x <= x2:
                    points.add((round(x, 3), round(line, 3)))
    return sorted(points)


def sources(die_box, straps, pitch, pad, spacing):
    result = {}
    for net, centres in pads(die_box, pitch, pad).items():
        result[net] = []
        for centre in centres:
            points = pad_points(centre, straps[net], pad, spacing)
            if not points:
                raise SourceError(f"the {net} pad at ({centre[0]:.3f}, {centre[1]:.3f}) covers no {net} strap")
            result[net].extend(points)
    return result


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def toml_text(found, layer, def_path, pitch, pad, spacing):
    lines = [
        "# generated by scripts/power_sources.py from " + str(def_path) + "; do not edit",
        f"# Each rail is fed by {pad:g} um pads {pitch:g} um apart in x and y, VSS offset",
        f"# {pitch / 2:g} um from VDD, with points every {spacing:g} um on the {layer} straps under each pad",
        "[power]",
    ]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for x, y in found[net]:
            lines.append(f'  ["{layer}", {x:.3f}, {y:.3f}],')
        lines.append("]")
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="DEF of the top with its supply straps")
    parser.add_argument("-o", "--output", default="signoff/bme_top.power.toml")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=40.0, help="pad pitch of each net, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad size, um")
    parser.add_argument("--spacing", type=float, default=2.0, help="point spacing along a strap, um")
    args = parser.parse_args(argv)

    try:
        die_box, straps = read_def(args.def_file, args.layer)
        found = sources(die_box, straps, args.pitch, args.pad, args.spacing)
    except SourceError as error:
        print(f"power_sources: {error}", file=sys.stderr)
        return 1

    Path(args.output).write_text(toml_text(found, args.layer, args.def_file, args.pitch, args.pad, args.spacing))
    counts = ", ".join(f"{net} {len(found[net])} points" for net in NETS)
    print(f"power_sources: {args.output}: {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
