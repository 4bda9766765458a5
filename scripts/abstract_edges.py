#!/usr/bin/env python3
"""Trims the bank abstract's obstructions to the bank's outline and adds back, from the bank's
GDS, the few shapes that really stand outside it.

The abstract covers each routed layer with one rectangle around every shape, and the supply
straps' ends stick out 23 nm past the north and south edges. That rectangle then covers the
edge pins too, and the top's router could reach them only through the obstruction."""

import argparse
import re
import sys

import klayout.db as db

# GDS layer of each metal in the kit's layer map
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60}


def fail(message):
    print(f"abstract_edges: {message}")
    sys.exit(1)


def outside_shapes(gds, cell_name, width, height):
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(cell_name)
    if cell is None:
        fail(f"{gds} has no cell {cell_name}")
    outline = db.Region(db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu)))
    shapes = {}
    for name, number in METALS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            fail(f"{gds} has no layer {number}/0 ({name})")
        region = db.Region(cell.begin_shapes_rec(index)).merged() - outline
        shapes[name] = [polygon.bbox().to_dtype(layout.dbu) for polygon in region.each()]
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract, rewritten in place")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", help="the block's cell in the GDS; by default the abstract's macro")
    args = parser.parse_args()

    text = open(args.lef).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    if not macro:
        fail(f"{args.lef} has no MACRO")
    cell = args.cell or macro[1]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not size or not obstruction:
        fail(f"{args.lef} has no SIZE or no OBS")
    width, height = float(size[1]), float(size[2])

    # One rectangle a layer, trimmed to the outline
    lines = []
    layer = None
    seen = set()
    for line in obstruction[1].splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            lines.append(line)
        elif words[:1] == ["RECT"] and len(words) == 6:
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            x1, y1, x2, y2 = max(x1, 0.0), max(y1, 0.0), min(x2, width), min(y2, height)
            lines.append(f"     RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;")
            seen.add(layer)
        else:
            fail(f"unread obstruction line '{line.strip()}'")
    missing = set(METALS) - seen
    if missing:
        fail(f"the abstract obstructs no {', '.join(sorted(missing))}")

    # Shapes past the outline, added under their layer
    added = 0
    for name, boxes in outside_shapes(args.gds, cell, width, height).items():
        if not boxes:
            continue
        at = lines.index(next(line for line in lines if line.split() == ["LAYER", name, ";"]))
        extra = [f"     RECT  {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} ;" for box in boxes]
        lines[at + 1:at + 1] = extra
        added += len(extra)

    text = text[:obstruction.start(1)] + "\n".join(lines) + "\n" + text[obstruction.end(1):]
    open(args.lef, "w").write(text)
    print(f"abstract_edges: obstructions trimmed to {width:g} x {height:g} um, {added} shapes past the outline added")


if __name__ == "__main__":
    main()
