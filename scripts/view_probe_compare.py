#!/usr/bin/env python3
"""Compares the slice's own figures (scripts/view_probe.tcl, argument 1) with the same figures
through its view (scripts/view_probe_view.tcl, argument 2) at one corner, and prints the ranges:
outputs' min arrival through the view less the slice's early min, outputs' max arrival through the
view less 1.05 times the slice's max without derates (the slice's late max), and inputs' hold and setup slack through the
view less the slice's. A positive output-min or input-slack figure means the view reads that edge
better than the slice is. It prints figures and judges nothing, but stops on a log without its
sections or with an unreadable line, or on ports that only one side lists."""
import re
import sys

OUTPUT = re.compile(r"(\S+)\s+(rise|fall)\s+(-?\d+\.\d)\s+(-?\d+\.\d)(\s+-?\d+\.\d+)?$")
INPUT = re.compile(r"(\S+)\s+(-?\d+\.\d|none)\s+(-?\d+\.\d|none)$")


def read(path):
    outputs, inputs, section = {}, {}, None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"view_probe_compare: {error}")
    for line in lines:
        if line.startswith("port "):
            section = "outputs"
            continue
        if line.startswith("input "):
            section = "inputs"
            continue
        if section is None or not line.strip():
            continue
        if line.startswith(("corner ", "worst ratio")):
            section = None
            continue
        if section == "outputs":
            match = OUTPUT.match(line.strip())
            if not match:
                sys.exit(f"view_probe_compare: {path}: unparsed line: {line}")
            outputs[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
        else:
            match = INPUT.match(line.strip())
            if not match:
                sys.exit(f"view_probe_compare: {path}: unparsed line: {line}")
            if match.group(2) != "none":
                inputs[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not outputs or not inputs:
        sys.exit(f"view_probe_compare: {path}: no output or no input section")
    return outputs, inputs


def span(pairs):
    low, high = min(pairs), max(pairs)
    return f"{low[0]:+.1f} ({low[1]}) to {high[0]:+.1f} ({high[1]})"


def main():
    if len(sys.argv) != 3:
        sys.exit("view_probe_compare: give the slice's log and the view's log")
    slice_out, slice_in = read(sys.argv[1])
    view_out, view_in = read(sys.argv[2])
    if set(slice_out) != set(view_out) or set(slice_in) != set(view_in):
        sys.exit("view_probe_compare: the two logs list different ports")
    name = lambda key: " ".join(key) if isinstance(key, tuple) else key
    print(f"outputs {len(slice_out)}, inputs {len(slice_in)}")
    print("output min, view less slice early min:", span([(view_out[k][0] - slice_out[k][0], name(k)) for k in slice_out]))
    print("output max, view less slice late max:", span([(view_out[k][1] - 1.05 * slice_out[k][1], name(k)) for k in slice_out]))
    print("input hold slack, view less slice:", span([(view_in[k][0] - slice_in[k][0], k) for k in slice_in]))
    print("input setup slack, view less slice:", span([(view_in[k][1] - slice_in[k][1], k) for k in slice_in]))


main()
