#!/usr/bin/env python3
import argparse
import re
import sys


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not die:
        sys.exit("power_feed: no DIEAREA")
    outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    block = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not block:
        sys.exit("power_feed: no SPECIALNETS")
    straps = {}
    for net in re.split(r"^\s*- ", block.group(0), flags=re.M)[1:]:
        name = net.split()[0]
        for x0, y0, x1, y1 in re.findall(
                r"TopMetal2 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", net):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if y0 != y1:
                sys.exit(f"power_feed: {name} has a TopMetal2 strap that is not horizontal")
            straps.setdefault(name, []).append((int(x0), int(x1), int(y0)))
    return units, outline, straps


def vertical_edges(outline):
    edges = []
    for (xa, ya), (xb, yb) in zip(outline, outline[1:] + outline[:1]):
        if xa == xb:
            edges.append((xa, min(ya, yb), max(ya, yb)))
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--inset", type=float, default=2.0, help="um from a strap's end to its feed point")
    arguments = parser.parse_args()

    units, outline, straps = read_def(arguments.def_file)
    xs = [x for x, _ in outline]

    # the outer edges are the west and east extremes of the L; any other
    # vertical edge borders the notch, which the converter interface owns
    outer = [edge for edge in vertical_edges(outline) if edge[0] in (min(xs), max(xs))]
    inset = round(arguments.inset * units)
    margin = 20 * units

    print("[power]")
    for net in ("VDD", "VSS"):
        points = []
        for x0, x1, y in sorted(straps.get(net, []), key=lambda strap: -strap[2]):
            for end, inward in ((min(x0, x1), inset), (max(x0, x1), -inset)):
                if any(abs(end - edge_x) <= margin and low <= y <= high for edge_x, low, high in outer):
                    points.append((end + inward, y))
        if not points:
            sys.exit(f"power_feed: no {net} strap reaches an outer edge")
        print(f"sources.{net} = [")
        for x, y in points:
            print(f'  ["TopMetal2", {x / units:g}, {y / units:g}],')
        print("]")


if __name__ == "__main__":
    main()
