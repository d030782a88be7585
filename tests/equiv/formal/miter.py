#!/usr/bin/env python3
# ============================================================================
# miter.py : original and mutant RTL joined for formal proof
# ============================================================================

import argparse
import pathlib
import re
import subprocess
import sys

CLOCK_GATE_CELL = "ICGx1_ASAP7_75t_R"
HERE = pathlib.Path(__file__).resolve().parent


def fail(message):
    sys.exit(f"miter: {message}")


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"yosys failed, see {log}")


# ----------------------------------------------------------------------------
# RTLIL text: a module as a list of items, each with its attribute lines
# ----------------------------------------------------------------------------

def split_module(text, name):
    lines = text.splitlines()
    try:
        start = lines.index(f"module \\{name}")
    except ValueError:
        fail(f"module {name} not found")
    stop = lines.index("end", start)

    items = []
    pending = []
    index = start + 1
    while index < stop:
        line = lines[index]
        if line.startswith("  attribute "):
            pending.append(line)
            index += 1
            continue
        item = pending + [line]
        pending = []
        if line.startswith("  cell ") or line.startswith("  process ") or line.startswith("  switch "):
            while lines[index] != "  end":
                index += 1
                item.append(lines[index])
        items.append(item)
        index += 1
    if pending:
        items.append(pending)
    return lines[:start + 1], items, lines[stop:]


def join_module(head, items, tail):
    body = [line for item in items for line in item]
    return "\n".join(head + body + tail) + "\n"


def item_line(item):
    return next(line for line in item if not line.startswith("  attribute "))


def cell_type(item):
    words = item_line(item).split()
    return words[1] if words[0] == "cell" else None


def cell_name(item):
    return item_line(item).split()[2]


def cell_ports(item):
    ports = {}
    for line in item:
        if line.startswith("    connect "):
            _, port, signal = line.split(maxsplit=2)
            ports[port] = signal
    return ports


def cell_width(item):
    for line in item:
        if line.startswith("    parameter \\WIDTH "):
            return int(line.split()[2])
    fail(f"no WIDTH on {cell_name(item)}")


def set_port(item, port, signal):
    for number, line in enumerate(item):
        if line.startswith(f"    connect {port} "):
            item[number] = f"    connect {port} {signal}"
            return
    item.insert(len(item) - 1, f"    connect {port} {signal}")


def wire_names(signal):
    return re.findall(r"[\\$]\S+", signal)


def port_list(items):
    ports = []
    for item in items:
        words = item_line(item).split()
        if words[0] != "wire" or ("input" not in words and "output" not in words):
            continue
        width = int(words[words.index("width") + 1]) if "width" in words else 1
        direction = "input" if "input" in words else "output"
        order = int(words[words.index(direction) + 1])
        ports.append((order, direction, words[-1].lstrip("\\"), width))
    return sorted(ports)


# ----------------------------------------------------------------------------
# Clock gates as enables
# ----------------------------------------------------------------------------

# The gate latches its enable while the clock is low, and every enable here
# comes from a register or an input of the same clock. Each register behind
# a gate is therefore moved to the main clock and holds its output unless
# ENA | SE is high. The hold is taken from the register's output net, not
# from an enable pin, so that the power-up below reaches it.
def clock_gates_as_enables(items, clock):
    gates = {}
    kept = []
    for item in items:
        if cell_type(item) == f"\\{CLOCK_GATE_CELL}":
            ports = cell_ports(item)
            gates[ports["\\GCLK"]] = ports
        else:
            kept.append(item)

    added_wires = []
    added_cells = []
    for number, (gated, ports) in enumerate(sorted(gates.items())):
        enable = f"$formal$gate_enable${number}"
        clock_enable = ports["\\ENA"]
        test_enable = ports["\\SE"]
        added_wires.append([f"  wire {enable}"])
        added_cells.append([
            f"  cell $or $formal$gate_or${number}",
            "    parameter \\A_SIGNED 0",
            "    parameter \\A_WIDTH 1",
            "    parameter \\B_SIGNED 0",
            "    parameter \\B_WIDTH 1",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {clock_enable}",
            f"    connect \\B {test_enable}",
            f"    connect \\Y {enable}",
            "  end",
        ])
        for item in kept:
            if cell_type(item) != "$dff" or cell_ports(item)["\\CLK"] != gated:
                continue
            held = f"$formal$gate_hold${len(added_cells)}"
            width = cell_width(item)
            register_ports = cell_ports(item)
            state = register_ports["\\Q"]
            data = register_ports["\\D"]
            added_wires.append([f"  wire width {width} {held}"])
            added_cells.append([
                f"  cell $mux {held}$mux",
                f"    parameter \\WIDTH {width}",
                f"    connect \\A {state}",
                f"    connect \\B {data}",
                f"    connect \\S {enable}",
                f"    connect \\Y {held}",
                "  end",
            ])
            set_port(item, "\\CLK", ports["\\CLK"])
            set_port(item, "\\D", held)

    # no other reader of a gated clock, and one clock left
    for item in kept:
        kind = cell_type(item)
        if kind is None:
            continue
        if kind.startswith("\\") or kind in ("$dffe", "$dlatch", "$adff", "$aldff", "$dffsr", "$ff"):
            fail(f"cell {cell_name(item)} of type {kind} is not supported")
        ports = cell_ports(item)
        register_clock = ports.get("\\CLK")
        if kind == "$dff" and register_clock != f"\\{clock}":
            fail(f"register {cell_name(item)} is clocked by {register_clock}")
        for signal in ports.values():
            if signal in gates:
                fail(f"gated clock {signal} read by {cell_name(item)}")
    return added_wires + kept + added_cells, len(gates)


# ----------------------------------------------------------------------------
# Power-up shared by the two copies
# ----------------------------------------------------------------------------

# Every register without an initial value is fed through a multiplexer that
# gives a free value in the first frame. Registers of the two copies with the
# same name share that value, the others get their own. The registers behind
# the multiplexers start at zero, so the AIGER writer needs no free latch.
# power_up is the harness's flag of the first frame.
def shared_power_up(items):
    initialised = set()
    for item in items:
        words = item_line(item).split()
        if words[0] == "wire" and any(line.startswith("  attribute \\init ") for line in item):
            initialised.add(words[-1])

    groups = {}
    for item in items:
        if cell_type(item) != "$dff":
            continue
        state = cell_ports(item)["\\Q"]
        if any(name in initialised for name in wire_names(state)):
            continue
        key = re.sub(r"u_(gold|gate)\.", "", state)
        groups.setdefault(key, []).append(item)

    first = "\\power_up"
    added_wires = []
    added_cells = []

    paired = 0
    single = 0
    source_count = 0
    register_count = 0
    for key, registers in sorted(groups.items()):
        widths = {cell_width(item) for item in registers}
        shared = len(registers) == 2 and len(widths) == 1
        if shared:
            paired += 1
        else:
            single += len(registers)
        sources = {}
        for item in registers:
            width = cell_width(item)
            source_key = key if shared else cell_name(item)
            if source_key not in sources:
                source = f"$formal$power_up${source_count}"
                source_count += 1
                sources[source_key] = source
                added_wires.append([f"  wire width {width} {source}"])
                added_cells.append([
                    f"  cell $anyseq {source}$cell",
                    f"    parameter \\WIDTH {width}",
                    f"    connect \\Y {source}",
                    "  end",
                ])
            raw = f"$formal$register${register_count}"
            state = cell_ports(item)["\\Q"]
            register_count += 1
            added_wires.append([f"  attribute \\init {width}'{'0' * width}", f"  wire width {width} {raw}"])
            added_cells.append([
                f"  cell $mux {raw}$mux",
                f"    parameter \\WIDTH {width}",
                f"    connect \\A {raw}",
                f"    connect \\B {sources[source_key]}",
                f"    connect \\S {first}",
                f"    connect \\Y {state}",
                "  end",
            ])
            set_port(item, "\\Q", raw)
    return added_wires + items + added_cells, paired, single


# ----------------------------------------------------------------------------
# Lemmas: registers that stay equal, and invariants over probed nets
# ----------------------------------------------------------------------------

def read_lemmas(path):
    differ = set()
    probes = []
    body = []
    if path is None:
        return differ, probes, body
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("//"):
            continue
        if words[0] == "differ":
            differ.update(words[1:])
        elif words[0] == "probe":
            probes.append((words[1], f"\\{words[2]}"))
        else:
            body.append(line)
    return differ, probes, body


def registers(items):
    found = {}
    for item in items:
        if cell_type(item) == "$dff":
            found[cell_ports(item)["\\Q"]] = cell_width(item)
    return found


def wire_width(items, signal):
    for item in items:
        words = item_line(item).split()
        if words[0] == "wire" and words[-1] == signal:
            return int(words[words.index("width") + 1]) if "width" in words else 1
    fail(f"no wire {signal} to probe")


# Each probe becomes an output of the copy, which the harness reads
def add_probes(items, probes):
    last = port_list(items)[-1][0]
    wires = []
    connections = []
    for number, (name, signal, width) in enumerate(probes):
        wires.append([f"  wire width {width} output {last + number + 1} \\probe_{name}"])
        connections.append([f"  connect \\probe_{name} {signal}"])
    return wires + items + connections


# ----------------------------------------------------------------------------
# Harness: shared inputs, reset held, outputs compared after it
# ----------------------------------------------------------------------------

def harness(ports, clock, reset, reset_cycles, constants, probes, equal, body):
    inputs = [(name, width) for direction, name, width in ports if direction == "input"]
    outputs = [(name, width) for direction, name, width in ports if direction == "output"]
    count_bits = max(reset_cycles, 1).bit_length()

    def vector(width):
        return f"[{width - 1}:0] " if width > 1 else ""

    free = [(name, width) for name, width in inputs if name not in constants]
    lines = ["module formal_miter ("]
    lines += [f"  input {vector(width)}{name}," for name, width in free]
    lines += ["  output trigger", ");", ""]

    lines += [
        "  (* keep *) reg power_up = 1'b1;",
        f"  reg [{count_bits - 1}:0] reset_count = {count_bits}'d0;",
        f"  wire reset_phase = reset_count != {count_bits}'d{reset_cycles};",
        f"  wire held_reset  = {reset} | reset_phase;",
        "",
        f"  always @(posedge {clock}) begin",
        "    power_up <= 1'b0;",
        "    if (reset_phase) begin",
        f"      reset_count <= reset_count + {count_bits}'d1;",
        "    end",
        "  end",
        "",
    ]

    for name, width in outputs + probes:
        lines.append(f"  wire {vector(width)}gold_{name};")
        lines.append(f"  wire {vector(width)}gate_{name};")
    lines.append("")

    for copy in ("gold", "gate"):
        connections = []
        for name, width in inputs:
            if name == reset:
                connections.append(f"    .{name} (held_reset)")
            elif name in constants:
                connections.append(f"    .{name} ({width}'d{constants[name]})")
            else:
                connections.append(f"    .{name} ({name})")
        connections += [f"    .{name} ({copy}_{name})" for name, width in outputs]
        connections += [f"    .probe_{name} ({copy}_{name})" for name, width in probes]
        lines += [f"  {copy} u_{copy} ("] + [",\n".join(connections)] + ["  );", ""]

    compare = " ||\n      ".join(f"gold_{name} != gate_{name}" for name, width in outputs)
    lines += [f"  assign trigger = !reset_phase && (\n      {compare});", ""]
    lines += ["  always @* begin", "    if (!reset_phase) begin"]
    lines += [f"      output_{name}: assert (gold_{name} == gate_{name});" for name, width in outputs]
    lines += ["    end", "  end", ""]

    # Lemmas hold once the first clock edge has applied the reset. The power-up
    # frame is tied to the reset so that induction cannot start a fresh
    # power-up without one.
    if equal or body:
        lines += ["  always @* begin"]
        lines += [f"    {name}_equal: assert (gold_{name} == gate_{name});" for name in equal]
        lines += [f"    power_up_in_reset: assert (!power_up || reset_count == {count_bits}'d0);"]
        lines += ["    if (!power_up) begin"]
        lines += [f"    {line}" for line in body]
        lines += ["    end", "  end", ""]
    lines += ["endmodule"]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Join the original and a mutant RTL in one miter.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True, help="folder of the original RTL")
    parser.add_argument("--mutant", required=True, help="folder of the mutated RTL")
    parser.add_argument("--rtl", nargs="+", required=True, help="file names within both folders")
    parser.add_argument("--wrapper", nargs="*", default=[], help="wrapper files, read with both")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="reset")
    parser.add_argument("--reset-cycles", type=int, default=20)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE, an input held")
    parser.add_argument("--lemmas", help="registers that may differ, probes and invariants")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    constants = dict(item.split("=") for item in args.constant)
    stub = HERE / "clock_gate_cell.v"
    wrappers = " ".join(str(pathlib.Path(name).resolve()) for name in args.wrapper)

    # each copy flattened alone
    copies = {}
    for copy, folder in (("gold", args.golden), ("gate", args.mutant)):
        sources = " ".join(str((pathlib.Path(folder) / name).resolve()) for name in args.rtl)
        raw = out / f"{copy}_read.il"
        yosys(f"read_verilog {stub}; read_slang {sources} {wrappers} --top {args.top}; "
              f"hierarchy -top {args.top}; proc; flatten; memory -nomap; memory_map; opt_clean; "
              f"rename {args.top} {copy}; delete =A:blackbox; write_rtlil {raw}", out / f"{copy}_read.log")

        head, items, tail = split_module(raw.read_text(), copy)
        items, gate_count = clock_gates_as_enables(items, args.clock)
        copies[copy] = (head, items, tail)
        print(f"miter: {copy}: {gate_count} clock gates read as enables")

    ports = [port[1:] for port in port_list(copies["gold"][1])]
    if [port[1:] for port in port_list(copies["gate"][1])] != ports:
        fail("the two copies differ in their ports")
    for name in [args.clock, args.reset, *constants]:
        if ("input", name) not in [(direction, port) for direction, port, width in ports]:
            fail(f"no input {name} on {args.top}")

    # registers claimed equal in every frame, and the named probes
    differ, named, body = read_lemmas(args.lemmas)
    gold_registers = registers(copies["gold"][1])
    gate_registers = registers(copies["gate"][1])
    equal = []
    state_probes = []
    if args.lemmas:
        for state, width in sorted(gold_registers.items()):
            if gate_registers.get(state) != width:
                continue
            if any(name.lstrip("\\") in differ for name in wire_names(state)):
                continue
            name = "state_" + re.sub(r"\W+", "_", state.lstrip("\\")).strip("_")
            equal.append(name)
            state_probes.append((name, state, width))
        named_registers = {name.lstrip("\\") for state in gold_registers for name in wire_names(state)}
        for name in sorted(differ - named_registers):
            fail(f"no register {name} to set apart")
        print(f"miter: {len(equal)} register pairs claimed equal, {len(body)} lemma lines")
    probe_widths = []
    for copy in ("gold", "gate"):
        head, items, tail = copies[copy]
        probes = state_probes + [(name, signal, wire_width(items, signal)) for name, signal in named]
        probe_widths = [(name, width) for name, signal, width in probes]
        if probes:
            items = add_probes(items, probes)
        (out / f"{copy}.il").write_text(join_module(head, items, tail))

    (out / "harness.v").write_text(harness(ports, args.clock, args.reset, args.reset_cycles, constants,
                                           probe_widths, equal, body))

    # both copies in one module, then the shared power-up
    flat = out / "flat.il"
    yosys(f"read_rtlil {out / 'gold.il'}; read_rtlil {out / 'gate.il'}; "
          f"read_verilog -formal {out / 'harness.v'}; hierarchy -top formal_miter; "
          f"proc; flatten; opt_clean; write_rtlil {flat}", out / "flat.log")
    head, items, tail = split_module(flat.read_text(), "formal_miter")
    items, paired, single = shared_power_up(items)
    (out / "miter.il").write_text(join_module(head, items, tail))
    print(f"miter: {paired} register pairs power up alike, {single} registers alone")

    # AIGER with the comparison as its one output
    yosys(f"read_rtlil {out / 'miter.il'}; hierarchy -top formal_miter; chformal -remove; "
          f"setundef -undriven -anyseq; opt -full; techmap; opt -fast; formalff -clk2ff; "
          f"simplemap; dffunmap; aigmap; opt_clean; "
          f"write_aiger -zinit -map {out / 'miter.aim'} {out / 'miter.aig'}", out / "aiger.log")
    print(f"miter: {out / 'miter.il'} and {out / 'miter.aig'} written")


if __name__ == "__main__":
    main()
