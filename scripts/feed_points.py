#!/usr/bin/env python3
"""Print the top level's supply feed points on M9 for its sign-off configuration."""

import argparse
import re
import sys


def m9_straps(def_path):
    units = None
    die = None
    straps = {}
    net = None
    in_special = False
    with open(def_path) as text:
        for line in text:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            match = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                width, x0, y0, x1, y1 = (int(value) for value in match.groups())
                if x0 != x1:
                    sys.exit(f"feed points: M9 strap of {net} is not vertical: {line.strip()}")
                straps.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1)))
    if units is None or die is None:
        sys.exit(f"feed points: no units or die area in {def_path}")
    return units, die, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pitch", type=float, default=40.0)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    units, die, straps = m9_straps(args.def_path)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    columns = max(1, round(width / args.pitch))
    rows = max(1, round(height / args.pitch))

    # Points of a pitch grid, each moved onto the nearest M9 strap of its net
    print(f"# Feed points on a {args.pitch:g} um grid for each rail, each on the nearest M9 strap of")
    print(f"# its net. Written by scripts/feed_points.py from the top's power grid.")
    for net in args.nets:
        if net not in straps:
            sys.exit(f"feed points: no M9 straps on {net}")
        points = []
        for row in range(rows):
            y = (row + 0.5) * height / rows
            for column in range(columns):
                x = (column + 0.5) * width / columns
                candidates = [s for s in straps[net] if s[1] / units <= y <= s[2] / units]
                if not candidates:
                    sys.exit(f"feed points: no M9 strap of {net} spans y = {y:.2f} um")
                strap = min(candidates, key=lambda s: abs(s[0] / units - x))
                points.append((strap[0] / units, round(y, 3)))
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [{entries}]")


if __name__ == "__main__":
    main()
