#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_sources.py  bump feed points on the top supply straps
# ----------------------------------------------------------------------

import argparse
import re
import sys


def straps(text, net, layer):
    """[(x0, y0, x1, y1)] in database units of the net's straps on the layer."""
    block = re.search(rf"^SPECIALNETS.*?^\s*- {net}\b(.*?);\s*$", text, re.M | re.S)
    if not block:
        sys.exit(f"power_sources: no special net {net}")
    found = []
    pattern = rf"{layer}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
    for width, x0, y0, x1, y1 in re.findall(pattern, block.group(1)):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        found.append((int(x0), int(y0), int(x1), int(y1)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="um between the bumps of one rail")
    parser.add_argument("--pad", type=float, default=16.0, help="um across a bump pad")
    parser.add_argument("--phase-x", type=float, default=0.0, help="um that the array lies east of its place centred on the die")
    parser.add_argument("--phase-y", type=float, default=0.0, help="um that the array lies north of its place centred on the die")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) / units for v in re.search(r"^DIEAREA\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)", text, re.M).groups()]
    centre_x = (die[0] + die[2]) / 2 + args.phase_x
    centre_y = (die[1] + die[3]) / 2 + args.phase_y

    # VDD and VSS bumps alternate on a checkerboard, centred on the die
    # unless a phase moves it, each rail at the given pitch in both
    # directions.
    half = args.pitch / 2
    offsets = {"VDD": (0.0, half), "VSS": (half, 0.0)}
    for net, (dx, dy) in offsets.items():
        wires = straps(text, net, args.layer)
        if not wires:
            sys.exit(f"power_sources: {net} has no {args.layer} straps")
        points = []
        for i in range(-10, 11):
            for j in range(-10, 11):
                x = centre_x + dx + i * args.pitch
                y = centre_y + dy + j * args.pitch
                inside_x = die[0] + args.pad / 2 <= x <= die[2] - args.pad / 2
                inside_y = die[1] + args.pad / 2 <= y <= die[3] - args.pad / 2
                if not (inside_x and inside_y):
                    continue
                for x0, y0, x1, y1 in wires:
                    if x0 == x1:
                        covered = abs(x0 / units - x) <= args.pad / 2 and min(y0, y1) / units <= y <= max(y0, y1) / units
                        point = (x0 / units, y)
                    else:
                        covered = abs(y0 / units - y) <= args.pad / 2 and min(x0, x1) / units <= x <= max(x0, x1) / units
                        point = (x, y0 / units)
                    if covered:
                        points.append(point)
        if not points:
            sys.exit(f"power_sources: no {net} strap lies under a bump")
        entries = [f'["{args.layer}", {px:.3f}, {py:.3f}]' for px, py in sorted(set(points))]
        rows = [", ".join(entries[k:k + 3]) for k in range(0, len(entries), 3)]
        print(f"sources.{net} = [\n    " + ",\n    ".join(rows) + ",\n]")

if __name__ == "__main__":
    main()
