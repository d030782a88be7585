#!/usr/bin/env python3
# ============================================================================
# connections.py : formal wrapper checked against the top's connections
# ============================================================================

import argparse
import pathlib
import re
import sys

INSTANCES = {"u_clkrst": "top_clkrst", "u_axi": "top_axi"}

parser = argparse.ArgumentParser(description="Compare the wrapper's instances with the top's.")
parser.add_argument("--top", type=pathlib.Path, required=True)
parser.add_argument("--checker", type=pathlib.Path, required=True)
parser.add_argument("--wrapper", type=pathlib.Path, required=True)
args = parser.parse_args()


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def port_map(text, module, instance, where):
    found = re.findall(rf"\b{module}\s+{instance}\s*\((.*?)\)\s*;", text, flags=re.S)
    if len(found) != 1:
        sys.exit(f"connections: {module} {instance} found {len(found)} times in {where}")
    pairs = re.findall(r"\.(\w+)\s*\(([^()]*)\)", found[0])
    return {port: " ".join(net.split()) for port, net in pairs}


top = strip_comments(args.top.read_text())
wrapper = strip_comments(args.wrapper.read_text())
faults = 0

# ----------------------------------------------------------------------------
# Instances: same ports on the same nets
# ----------------------------------------------------------------------------

for instance, module in INSTANCES.items():
    expected = port_map(top, module, instance, args.top)
    actual = port_map(wrapper, module, instance, args.wrapper)
    for port in sorted(set(expected) | set(actual)):
        if expected.get(port) != actual.get(port):
            faults += 1
            print(f"connections: {instance}.{port}: top {expected.get(port)}, wrapper {actual.get(port)}")
    print(f"connections: {instance} ({module}): {len(expected)} ports compared")

# ----------------------------------------------------------------------------
# Gated flops: the wrapper's rule takes the checker's bound expressions
# ----------------------------------------------------------------------------


def terms(expression):
    depth, start, found = 0, 0, []
    for index, char in enumerate(expression + "|"):
        depth += {"(": 1, ")": -1}.get(char, 0)
        if char == "|" and depth == 0:
            term = expression[start:index]
            while term.startswith("(") and term.endswith(")"):
                term = term[1:-1]
            found.append(term)
            start = index + 1
    return sorted(found)


checker = strip_comments(args.checker.read_text())
bind = re.search(r"\bbind\s+bme_top\s+bme_axi_gate_check\s+\w+\s*\((.*?)\)\s*;", checker, flags=re.S)
if not bind:
    sys.exit(f"connections: no bind of bme_axi_gate_check in {args.checker}")
bound = dict(re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", bind.group(1)))
expected = sorted(re.sub(r"\s+", "", bound.get(port, "")) for port in ("arready", "write_ready", "bvalid", "rvalid"))

rule = re.search(r"\bassign\s+gated_busy\s*=(.*?);", wrapper, flags=re.S)
actual = terms(re.sub(r"\s+", "", rule.group(1))) if rule else []
if actual != expected:
    faults += 1
    print(f"connections: gated flops: checker {expected}, wrapper {actual}")
print(f"connections: gated flops compared: {', '.join(expected)}")

if faults:
    sys.exit(f"connections: {faults} differences")
print("connections: wrapper matches the top")
