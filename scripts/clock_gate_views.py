#!/usr/bin/env python3
# ============================================================================
# clock_gate_views.py : ASAP7 sequential Liberty with timed clock gates
# ============================================================================
"""Writes copies of the ASAP7 kit's sequential Liberty in which the clock
gates' CLK to GCLK fall arc has lost its 'when' condition. With the
condition in place, OpenSTA passes no rising edge through a gate whose SE or
ENA is held at 1, and leaves the registers behind it untimed. Nothing else
is changed. Exit status 1, with no file written, when a file is missing or a
clock gate is not in the form below."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

LIBRARIES = [f"asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib"
             for vt in ("R", "L", "SL") for corner in ("SS", "FF", "TT")]

# The kit gives each gate two fall arcs from CLK: the one below, and one
# under "(!ENA * !SE)", which stays
ENABLED_WHEN = '"({enable}) + (!{enable} * {test})"'
DISABLED_WHEN = '"(!{enable} * !{test})"'

ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
GROUP = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")


class FormError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty groups, line by line
# ----------------------------------------------------------------------------
class Group:
    def __init__(self, kind, name):
        self.kind, self.name = kind, name.strip('"')
        self.attributes = {}
        self.children = []

    def value(self, name):
        return self.attributes.get(name, (None, None))[0]

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse(lines, source):
    root = Group("file", source)
    stack = [root]
    in_string = False
    for number, line in enumerate(lines):
        starts_outside = not in_string
        depth = 0
        for character in line:
            if character == '"':
                in_string = not in_string
            elif not in_string and character == "{":
                depth += 1
            elif not in_string and character == "}":
                depth -= 1
        if not starts_outside:
            if depth < 0:
                stack[len(stack) + depth:] = []
            continue
        if "{" in line and depth != 1:
            raise FormError(f"{source}:{number + 1}: unread line: {line.strip()}")
        if depth > 0:
            match = GROUP.match(line)
            if not match:
                raise FormError(f"{source}:{number + 1}: unread group header: {line.strip()}")
            group = Group(match.group(1), match.group(2))
            stack[-1].children.append(group)
            stack.append(group)
            continue
        match = ATTRIBUTE.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = (match.group(2), number)
        if depth < 0:
            if len(stack) + depth < 1:
                raise FormError(f"{source}:{number + 1}: unbalanced braces")
            stack[len(stack) + depth:] = []
    if in_string or len(stack) != 1:
        raise FormError(f"{source}: unbalanced braces or quotes at the end of the file")
    return root


# ----------------------------------------------------------------------------
# Clock gate arcs
# ----------------------------------------------------------------------------
def pin_with(cell, attribute):
    pins = [pin for pin in cell.groups("pin") if pin.value(attribute) == "true"]
    if len(pins) != 1:
        raise FormError(f"cell {cell.name} has {len(pins)} pins with {attribute}")
    return pins[0]


def enabled_arc_lines(root, source):
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise FormError(f"{source}: {len(libraries)} library groups")
    gates = [cell for cell in libraries[0].groups("cell")
             if cell.value("clock_gating_integrated_cell") is not None]
    if not gates:
        raise FormError(f"{source}: no clock gate cell (clock_gating_integrated_cell)")

    lines = []
    for cell in gates:
        output = pin_with(cell, "clock_gate_out_pin")
        clock = pin_with(cell, "clock_gate_clock_pin").name
        names = {"enable": pin_with(cell, "clock_gate_enable_pin").name,
                 "test": pin_with(cell, "clock_gate_test_pin").name}
        enabled = ENABLED_WHEN.format(**names)
        disabled = DISABLED_WHEN.format(**names)

        falls = [arc for arc in output.groups("timing")
                 if arc.value("related_pin") == f'"{clock}"'
                 and arc.value("timing_type") == "combinational_fall"]
        whens = [arc.value("when") for arc in falls]
        if sorted(whens, key=str) != sorted([enabled, disabled]):
            raise FormError(f"{source}: cell {cell.name}: {clock} to {output.name} fall arcs under "
                            f"{whens}, expected {enabled} and {disabled}")
        lines += [arc.attributes["when"][1] for arc in falls if arc.value("when") == enabled]
    return gates, lines


def correct(text, source):
    lines = text.splitlines(keepends=True)
    gates, remove = enabled_arc_lines(parse(lines, source), source)
    removed = set(remove)
    kept = [line for number, line in enumerate(lines) if number not in removed]

    # The result must still read, with every gate's enabled arc unconditional
    result = "".join(kept)
    root = parse(result.splitlines(keepends=True), source)
    for cell in root.groups("library")[0].groups("cell"):
        if cell.value("clock_gating_integrated_cell") is None:
            continue
        output = pin_with(cell, "clock_gate_out_pin")
        if not any(arc.value("timing_type") == "combinational_fall" and arc.value("when") is None
                   for arc in output.groups("timing")):
            raise FormError(f"{source}: cell {cell.name} kept no unconditional fall arc")
    return result, len(gates), len(remove)


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def kit_file(kit, name):
    for candidate in (kit / name, kit / f"{name}.gz"):
        if candidate.is_file():
            return candidate
    raise FormError(f"{name} is not in {kit} (plain or .gz)")


def read(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", encoding="utf-8") as stream:
        return stream.read()


def main():
    parser = argparse.ArgumentParser(
        description="Write the ASAP7 sequential Liberty with the clock gates' enabled "
                    "CLK to GCLK fall arc made unconditional.")
    parser.add_argument("kit", type=Path,
                        help="folder of the kit's NLDM Liberty (platforms/asap7/lib/NLDM)")
    parser.add_argument("output", type=Path, help="folder for the corrected files")
    arguments = parser.parse_args()

    kit = arguments.kit.resolve()
    output = arguments.output.resolve()
    try:
        if output == kit:
            raise FormError("the output folder is the kit's own")
        corrected = {}
        for name in LIBRARIES:
            source = kit_file(kit, name)
            text, gates, arcs = correct(read(source), source.name)
            corrected[name] = text
            print(f"clock_gate_views: {name}: {gates} clock gates, {arcs} arcs made unconditional")
    except (FormError, OSError, UnicodeDecodeError) as error:
        print(f"clock_gate_views: error: {error}", file=sys.stderr)
        return 1

    # Written only once every file has been read and corrected
    output.mkdir(parents=True, exist_ok=True)
    for name, text in corrected.items():
        partial = output / f".{name}.partial"
        partial.write_text(text, encoding="utf-8")
        os.replace(partial, output / name)
    print(f"clock_gate_views: {len(corrected)} files in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
