#!/usr/bin/env python3
# ============================================================================
# merge_views.py : one timing view per corner from two modes
# ============================================================================
"""Merges a block's functional and shift timing views of one corner into the
view that the top reads for both modes. The functional view is kept as it
is, and each scan port gets the shift view's timing groups that it lacks.
Exit status 1 on an input that cannot be read or merged."""

import argparse
import fnmatch
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>(?:\s|\\\r?\n)+)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\/]+(?:/(?!\*)[^\s(){}:;,"\\/]*)*)
""", re.S | re.X)

CORNER_ATTRIBUTES = ("delay_model", "time_unit", "capacitive_load_unit", "voltage_unit",
                     "nom_process", "nom_temperature", "nom_voltage")
INPUT_CHECKS = (("setup_rising", "setup_falling"), ("hold_rising", "hold_falling"))
OUTPUT_ARCS = ("rising_edge", "falling_edge")


class LibertyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
class Token:
    def __init__(self, kind, text, start, end):
        self.kind, self.text, self.start, self.end = kind, text, start, end


class Attribute:
    def __init__(self, name, value, start, end):
        self.name, self.value, self.start, self.end = name, value, start, end


class Complex:
    def __init__(self, name, args, start, end):
        self.name, self.args, self.start, self.end = name, args, start, end


class Group:
    def __init__(self, kind, args, start):
        self.kind, self.args, self.start = kind, args, start
        self.children = []
        self.close = None
        self.end = None

    @property
    def name(self):
        return unquote(self.args[0].text) if self.args else ""

    def groups(self, kind=None):
        return [c for c in self.children if isinstance(c, Group) and kind in (None, c.kind)]

    def attribute(self, name):
        for child in self.children:
            if isinstance(child, Attribute) and child.name == name:
                return child
        return None

    def value(self, name):
        found = self.attribute(name)
        return unquote(found.value) if found else None


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append(Token(kind, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


class Reader:
    def __init__(self, text, path):
        self.text, self.path = text, path
        self.tokens = tokenize(text, path)
        self.index = 0

    def fail(self, message, token=None):
        token = token or self.peek()
        offset = token.start if token else len(self.text)
        line = self.text.count("\n", 0, offset) + 1
        raise LibertyError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, text=None, kind=None):
        token = self.peek()
        if token is None:
            self.fail(f"unexpected end of file, expected {text or kind}")
        if (text is not None and token.text != text) or (kind is not None and token.kind != kind):
            self.fail(f"expected {text or kind}, found {token.text!r}", token)
        self.index += 1
        return token

    def value_tokens(self, stops):
        parts = []
        while self.peek() is not None and self.peek().text not in stops:
            token = self.take()
            if token.kind == "punct":
                self.fail(f"unexpected {token.text!r}, expected {' or '.join(repr(s) for s in stops)}", token)
            parts.append(token)
        return parts

    def statement(self):
        name = self.take(kind="word")
        following = self.take()
        if following.text == ":":
            parts = self.value_tokens((";",))
            if not parts:
                self.fail(f"attribute {name.text} has no value")
            end = self.take(";")
            return Attribute(name.text, " ".join(p.text for p in parts), name.start, end.end)
        if following.text != "(":
            self.fail(f"expected ':' or '(' after {name.text}", following)

        args = []
        while True:
            parts = self.value_tokens((",", ")"))
            if len(parts) > 1:
                self.fail(f"argument of {name.text} is not one value", parts[1])
            closing = self.take()
            if parts:
                args.append(parts[0])
            elif closing.text == "," or args:
                self.fail(f"empty argument in {name.text}", closing)
            if closing.text == ")":
                break

        after = self.take()
        if after.text == ";":
            return Complex(name.text, args, name.start, after.end)
        if after.text != "{":
            self.fail(f"expected ';' or '{{' after {name.text}(...)", after)
        group = Group(name.text, args, name.start)
        while self.peek() is not None and self.peek().text != "}":
            group.children.append(self.statement())
        close = self.take("}")
        group.close, group.end = close.start, close.end
        return group

    def library(self):
        if self.peek() is None:
            self.fail("empty file")
        top = self.statement()
        if not isinstance(top, Group) or top.kind != "library":
            self.fail("the file is not one library group", self.tokens[0])
        if self.peek() is not None:
            self.fail("text after the library group")
        return top


def read_library(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise LibertyError(f"{path}: {error.strerror}")
    except UnicodeDecodeError as error:
        raise LibertyError(f"{path}: not text ({error.reason} at byte {error.start})")
    return text, Reader(text, path).library()


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
class View:
    def __init__(self, path):
        self.path = path
        self.text, self.library = read_library(path)
        cells = self.library.groups("cell")
        if len(cells) != 1:
            raise LibertyError(f"{path}: {len(cells)} cells, expected exactly one")
        self.cell = cells[0]
        self.templates = {g.name: g for g in self.library.children
                          if isinstance(g, Group) and g.kind.endswith("_template")}
        for name, group in self.templates.items():
            if len(group.args) != 1:
                raise LibertyError(f"{path}:{self.line(group.start)}: {group.kind} without one name")
        self.pins = {}
        self.collect_pins(self.cell, None)

    def collect_pins(self, group, direction):
        for child in group.groups():
            if child.kind in ("bus", "bundle"):
                self.collect_pins(child, child.value("direction") or direction)
            elif child.kind == "pin":
                if len(child.args) != 1:
                    raise LibertyError(f"{self.path}: pin group with {len(child.args)} names")
                child.direction = child.value("direction") or direction
                if child.name in self.pins:
                    raise LibertyError(f"{self.path}: pin {child.name} given twice")
                self.pins[child.name] = child

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1


def timing_key(group):
    """What tells one timing group from another: its attributes, not its tables."""
    return tuple(sorted((c.name, " ".join(unquote(c.value).split()))
                        for c in group.children if isinstance(c, Attribute)))


def template_content(group):
    content = []
    for child in group.children:
        if isinstance(child, Attribute):
            content.append((child.name, "".join(unquote(child.value).split())))
        elif isinstance(child, Complex):
            content.append((child.name, tuple("".join(unquote(a.text).split()) for a in child.args)))
        else:
            raise LibertyError(f"unexpected group {child.kind} in template {group.name}")
    return group.kind, tuple(content)


def line_span(text, start, end):
    """The whole lines that hold text[start:end]."""
    first = text.rfind("\n", 0, start) + 1
    if text[first:start].strip():
        first = start
    last = text.find("\n", end)
    last = len(text) if last < 0 else last + 1
    if text[end:last].strip():
        last = end
    return first, last


def nested_groups(group):
    for child in group.groups():
        yield child
        yield from nested_groups(child)


def check_pin(view, pin, clock):
    """A scan port of the shift view must carry the groups that the top times it by."""
    groups = [g for g in pin.groups("timing") if g.value("related_pin") == clock]
    types = {g.value("timing_type") for g in groups}
    if pin.direction == "input":
        needed = INPUT_CHECKS
    elif pin.direction == "output":
        needed = (OUTPUT_ARCS,)
    else:
        raise LibertyError(f"{view.path}: pin {pin.name} has direction {pin.direction}")
    for choices in needed:
        if not types.intersection(choices):
            raise LibertyError(f"{view.path}:{view.line(pin.start)}: pin {pin.name} has no "
                               f"{' or '.join(choices)} group from {clock}")


def merge(func, shift, patterns, clock, library_name):
    for name in CORNER_ATTRIBUTES:
        if func.library.value(name) != shift.library.value(name):
            raise LibertyError(f"{name} differs: {func.library.value(name)} in {func.path}, "
                               f"{shift.library.value(name)} in {shift.path}")
    if func.cell.name != shift.cell.name:
        raise LibertyError(f"cell {func.cell.name} in {func.path}, {shift.cell.name} in {shift.path}")

    def selected(pins):
        return sorted(n for n in pins if any(fnmatch.fnmatchcase(n, p) for p in patterns))

    ports = selected(func.pins)
    if not ports:
        raise LibertyError(f"{func.path}: no pin matches {' '.join(patterns)}")
    if ports != selected(shift.pins):
        unmatched = set(ports).symmetric_difference(selected(shift.pins))
        raise LibertyError(f"scan pins differ between the views: {' '.join(sorted(unmatched))}")

    edits = []
    template_names = {}
    template_text = []
    taken = set(func.templates)
    by_content = {}
    for name, group in func.templates.items():
        by_content.setdefault(template_content(group), name)

    def template_for(name, table):
        if name == "scalar":
            return name
        if name in template_names:
            return template_names[name]
        if name not in shift.templates:
            raise LibertyError(f"{shift.path}:{shift.line(table.start)}: template {name} is not defined")
        group = shift.templates[name]
        content = template_content(group)
        if content in by_content:
            new_name = by_content[content]
        else:
            new_name = f"shift_{name}"
            while new_name in taken:
                new_name += "_1"
            taken.add(new_name)
            by_content[content] = new_name
            first, last = line_span(shift.text, group.start, group.end)
            argument = group.args[0]
            template_text.append(shift.text[first:argument.start] + new_name + shift.text[argument.end:last])
        template_names[name] = new_name
        return new_name

    def renamed(group):
        """A shift timing group's text with its templates renamed for the merged view."""
        first, last = line_span(shift.text, group.start, group.end)
        replacements = []
        for table in nested_groups(group):
            if len(table.args) == 1:
                replacements.append((table.args[0], template_for(table.name, table)))
            elif table.args:
                raise LibertyError(f"{shift.path}:{shift.line(table.start)}: table {table.kind} "
                                   f"has {len(table.args)} arguments")
        text = shift.text[first:last]
        for argument, new_name in sorted(replacements, key=lambda r: -r[0].start):
            text = text[:argument.start - first] + new_name + text[argument.end - first:]
        if not text.endswith("\n"):
            text += "\n"
        return text

    added = 0
    for port in ports:
        pin, shift_pin = func.pins[port], shift.pins[port]
        if pin.direction != shift_pin.direction:
            raise LibertyError(f"pin {port} is {pin.direction} in {func.path}, {shift_pin.direction} in {shift.path}")
        check_pin(shift, shift_pin, clock)

        present = {timing_key(g) for g in pin.groups("timing")}
        new_groups = [g for g in shift_pin.groups("timing") if timing_key(g) not in present]
        text = "".join(renamed(g) for g in new_groups)
        if text:
            first, _ = line_span(func.text, pin.close, pin.end)
            edits.append((first, first, text))
            added += len(new_groups)

        # A port held constant in one mode is marked so; the merged port is not
        mark, shift_mark = pin.attribute("same_signal"), shift_pin.attribute("same_signal")
        if mark is not None and (shift_mark is None or shift_mark.value != mark.value):
            first, last = line_span(func.text, mark.start, mark.end)
            edits.append((first, last, ""))

    if template_text:
        templates = [g for g in func.templates.values()]
        if templates:
            _, at = line_span(func.text, max(g.end for g in templates), max(g.end for g in templates))
        else:
            at, _ = line_span(func.text, func.cell.start, func.cell.start)
        edits.append((at, at, "".join(template_text)))

    if library_name:
        argument = func.library.args[0]
        quote = '"' if argument.text.startswith('"') else ""
        edits.append((argument.start, argument.end, f"{quote}{library_name}{quote}"))

    text = func.text
    for start, end, new in sorted(edits, key=lambda e: (-e[0], -e[1])):
        text = text[:start] + new + text[end:]
    return text, added, len(template_text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--func", required=True, help="functional view of the corner")
    parser.add_argument("--shift", required=True, help="shift view of the same corner")
    parser.add_argument("--output", required=True, help="merged view")
    parser.add_argument("--library-name", help="library name of the merged view")
    parser.add_argument("--clock", default="core_clk", help="shift clock pin of the block")
    parser.add_argument("--ports", nargs="+", default=["scan_in*", "scan_out*"],
                        help="pins that take the shift view's groups")
    args = parser.parse_args()

    try:
        func, shift = View(args.func), View(args.shift)
        text, added, templates = merge(func, shift, args.ports, args.clock, args.library_name)
        header = (f"/* Generated by scripts/merge_views.py from {args.func} (functional)\n"
                  f"   and {args.shift} (shift): scan port groups of the shift view added. */\n")
        text = header + text
        merged = Reader(text, args.output).library()
        if len(merged.groups("cell")) != 1:
            raise LibertyError(f"{args.output}: merged view lost its cell")
    except LibertyError as error:
        print(f"merge_views: error: {error}", file=sys.stderr)
        return 1

    partial = args.output + ".partial"
    with open(partial, "w", encoding="utf-8") as handle:
        handle.write(text)
    os.replace(partial, args.output)
    print(f"merge_views: {args.output}: {added} timing groups and {templates} templates "
          f"from {args.shift}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
