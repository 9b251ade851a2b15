#!/usr/bin/env python3
"""Wire length by routing layer of the nets whose names match a pattern.

Reads the NETS section of a routed DEF (the flow's final.def) and sums, for
every net whose name matches the regular expression, the length of its
routed segments on each layer. Vias, patches (RECT) and virtual segments add
no length. Any line or token of a matched net's routing that it does not
understand is an error, as is a DEF without a NETS section or units.

    scripts/net_layers.py build/decoder_top/final.def '^(tx_|transit_)'
"""
import re
import sys


def fail(message):
    sys.exit(f"net_layers: {message}")


def closing(tokens, start, net):
    """Index of the ')' that closes the '(' at start."""
    try:
        return tokens.index(")", start)
    except ValueError:
        fail(f"{net}: '(' without ')'")


def routed_lengths(tokens, units, totals, net):
    """Add the length of one net's routing, given as tokens after its name."""
    i = 0
    layer = None
    last = None
    n = len(tokens)
    while i < n:
        token = tokens[i]
        if token in ("+", ";"):
            i += 1
            continue
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            if i + 1 >= n:
                fail(f"{net}: {token} without a layer")
            layer = tokens[i + 1]
            last = None
            i += 2
            continue
        if token in ("USE", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE", "PATTERN",
                     "ESTCAP", "STYLE", "TAPERRULE", "SHAPE", "MASK", "ORIGINAL"):
            i += 2
            continue
        if token == "TAPER":
            i += 1
            continue
        if token == "(":
            close = closing(tokens, i, net)
            fields = tokens[i + 1:close]
            if layer is None:
                i = close + 1  # a connection ( inst pin ) before the routing
                continue
            if len(fields) not in (2, 3):
                fail(f"{net}: point {' '.join(fields)} not understood")
            x = last[0] if fields[0] == "*" and last else None
            y = last[1] if fields[1] == "*" and last else None
            try:
                x = int(fields[0]) if x is None else x
                y = int(fields[1]) if y is None else y
            except ValueError:
                fail(f"{net}: point {' '.join(fields)} not understood")
            if last is not None:
                length = abs(x - last[0]) + abs(y - last[1])
                totals[layer] = totals.get(layer, 0.0) + length / units
            last = (x, y)
            i = close + 1
            continue
        if token == "RECT":
            close = closing(tokens, i, net)
            i = close + 1
            continue
        if token == "VIRTUAL":
            close = closing(tokens, i, net)
            last = None
            i = close + 1
            continue
        if layer is not None and re.match(r"^[A-Za-z_][\w\[\]]*$", token):
            # a via name: the route goes on from the same point
            i += 1
            continue
        if layer is None:
            i += 1
            continue
        fail(f"{net}: token {token} not understood")


def main():
    if len(sys.argv) != 3:
        fail("usage: net_layers.py DEF PATTERN")
    path, pattern = sys.argv[1], re.compile(sys.argv[2])
    units = None
    in_nets = False
    seen_nets = False
    current = None
    nets = 0
    totals = {}
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if re.match(r"^NETS \d+ ;", stripped):
                if units is None:
                    fail(f"{path}: NETS before UNITS DISTANCE MICRONS")
                in_nets = seen_nets = True
                continue
            if not in_nets:
                continue
            if stripped == "END NETS":
                in_nets = False
                continue
            if stripped.startswith("- "):
                if current is not None and current[1]:
                    routed_lengths(" ".join(current[1]).replace("(", " ( ").replace(")", " ) ").split(), units, totals, current[0])
                name = stripped.split()[1]
                if pattern.search(name):
                    nets += 1
                    current = (name, [stripped[2 + len(name):]])
                else:
                    current = (name, None)
                continue
            if current is None:
                fail(f"line outside a net: {stripped}")
            if current[1] is not None:
                current[1].append(stripped)
    if current is not None and current[1]:
        routed_lengths(" ".join(current[1]).replace("(", " ( ").replace(")", " ) ").split(), units, totals, current[0])
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    if not seen_nets:
        fail(f"{path}: no NETS section")
    if not nets:
        fail(f"no net matches {pattern.pattern}")
    total = sum(totals.values())
    if total <= 0:
        fail(f"the {nets} nets matching {pattern.pattern} have no routed wire in {path}")
    print(f"{nets} nets matching {pattern.pattern} in {path}: {total:.1f} um routed")
    for layer in sorted(totals, key=lambda name: (len(name), name)):
        print(f"  {layer:6s} {totals[layer]:12.1f} um  {100 * totals[layer] / total:5.1f}%")


if __name__ == "__main__":
    main()
