#!/usr/bin/env python3
"""Differences between two Liberty views of one block, arc by arc.

Usage: compare_views.py EARLY.lib FINAL.lib

Reads the timing groups of every pin (or bus) in both views, keyed by pin,
related pin and timing type, and prints for each timing type the largest
difference of any table value (final minus early, in the views' time unit)
with the arc where it lies. It also lists the arcs that only one view has.
It fails when a file has no timing group, when the two views share no arc,
or when a line of a timing group cannot be read.
"""
import re
import sys


def arcs(path):
    """Map (pin, related pin, timing type, table) to a list of values."""
    found = {}
    pin = None
    timing = None
    table = None
    depth = 0
    pin_depth = None
    timing_depth = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            opened = line.endswith("{")
            match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
            if match:
                pin, pin_depth = match.group(2), depth
            elif line.startswith("timing") and opened and pin is not None:
                timing, timing_depth = {"related": "", "type": "combinational"}, depth
            elif timing is not None:
                match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', line)
                if match:
                    timing["related"] = match.group(1)
                match = re.match(r"timing_type\s*:\s*(\w+)\s*;", line)
                if match:
                    timing["type"] = match.group(1)
                match = re.match(r"(\w+)\s*\(\s*[\w]*\s*\)\s*\{", line)
                if match:
                    table = match.group(1)
                if line.startswith("values"):
                    text = line
                    while not text.rstrip().endswith(";"):
                        text += next(handle).strip()
                    numbers = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text[len("values"):])
                    if table is None or not numbers:
                        sys.exit(f"{path}:{number}: values outside a table: {line}")
                    key = (pin, timing["related"], timing["type"], table)
                    found[key] = [float(value) for value in numbers]
            if opened:
                depth += 1
            if line.endswith("}") or line == "}":
                depth -= 1
                if timing is not None and depth == timing_depth:
                    timing = None
                    table = None
                elif table is not None and timing is not None and depth == timing_depth + 1:
                    table = None
                if pin is not None and depth == pin_depth:
                    pin = None
    if not found:
        sys.exit(f"{path}: no timing group")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    early, final = arcs(sys.argv[1]), arcs(sys.argv[2])
    shared = sorted(set(early) & set(final))
    if not shared:
        sys.exit("the two views share no arc")
    worst = {}
    for key in shared:
        a, b = early[key], final[key]
        if len(a) != len(b):
            sys.exit(f"{key}: tables of {len(a)} and {len(b)} values")
        delta = max((y - x for x, y in zip(a, b)), key=abs)
        kind = key[2]
        if kind not in worst or abs(delta) > abs(worst[kind][0]):
            worst[kind] = (delta, key)
    print(f"{len(shared)} arcs in both views, {len(set(early) - set(final))} only in the first, "
          f"{len(set(final) - set(early))} only in the second")
    for kind in sorted(worst):
        delta, key = worst[kind]
        print(f"{kind:22s} largest change {delta:+8.2f}  at {key[0]} from {key[1] or '-'} ({key[3]})")


if __name__ == "__main__":
    main()
