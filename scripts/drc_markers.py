#!/usr/bin/env python3
"""Summarize a detailed router marker report (detailed_route -output_drc).

Counts the markers by type and layer, by square bin of the die (default
20 um), and names the nets and instances that appear most often, so the
crowded places of a long route can be read while it runs.

    scripts/drc_markers.py REPORT [--bin UM] [--top N]

Exits non-zero on a line it cannot parse or on a report with no marker
section at all (an empty file is a report of zero markers only when the
router wrote it: pass --allow-empty for that).
"""
import argparse
import collections
import re
import sys

TYPE = re.compile(r"^violation type:\s*(.+?)\s*$")
SRCS = re.compile(r"^\s*srcs:\s*(.*)$")
BBOX = re.compile(
    r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")
COMMENT = re.compile(r"^\s*(comment:.*|)$")


def parse(path):
    markers = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            match = TYPE.match(line)
            if match:
                current = {"type": match.group(1), "srcs": [], "line": number}
                markers.append(current)
                continue
            match = SRCS.match(line)
            if match and current is not None:
                current["srcs"] = match.group(1).split()
                continue
            match = BBOX.match(line)
            if match and current is not None:
                x1, y1, x2, y2 = (float(v) for v in match.group(1, 2, 3, 4))
                current.update(x=(x1 + x2) / 2, y=(y1 + y2) / 2, layer=match.group(5))
                continue
            if COMMENT.match(line):
                continue
            raise SystemExit(f"{path}:{number}: cannot parse: {line.rstrip()}")
    for marker in markers:
        if "layer" not in marker:
            raise SystemExit(f"{path}:{marker['line']}: marker without a bbox line")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=20.0)
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--allow-empty", action="store_true")
    args = parser.parse_args()

    markers = parse(args.report)
    if not markers and not args.allow_empty:
        raise SystemExit(f"{args.report}: no markers found (use --allow-empty for a clean route)")
    print(f"{len(markers)} markers in {args.report}")

    by_kind = collections.Counter((m["type"], m["layer"]) for m in markers)
    print("\nby type and layer:")
    for (kind, layer), count in by_kind.most_common():
        print(f"  {count:6d}  {kind:24s} {layer}")

    bins = collections.Counter(
        (int(m["x"] // args.bin), int(m["y"] // args.bin)) for m in markers)
    print(f"\nbusiest {args.bin:g} um bins (lower-left corner):")
    for (bx, by), count in bins.most_common(args.top):
        print(f"  {count:6d}  x {bx * args.bin:8.1f}  y {by * args.bin:8.1f}")

    rows = collections.Counter(int(m["y"] // args.bin) for m in markers)
    print(f"\nby {args.bin:g} um row (y):")
    for by in sorted(rows):
        print(f"  y {by * args.bin:8.1f}  {rows[by]:6d}")
    columns = collections.Counter(int(m["x"] // args.bin) for m in markers)
    print(f"\nby {args.bin:g} um column (x):")
    for bx in sorted(columns):
        print(f"  x {bx * args.bin:8.1f}  {columns[bx]:6d}")

    sources = collections.Counter(s for m in markers for s in m["srcs"])
    print("\nmost frequent sources:")
    for source, count in sources.most_common(args.top):
        print(f"  {count:6d}  {source}")


if __name__ == "__main__":
    sys.exit(main())
