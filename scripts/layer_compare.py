"""Layer-by-layer comparison of a base layout and its metal-only respin.

Every layer below V1 (wells to M1, cell boundaries and text) must be the same in both GDS
files, and only V1 and the layers above it may differ. Shapes are merged on each layer before
they are compared, so a via whose M1 enclosure lies inside unchanged M1 changes nothing on M1.
Run under KLayout's Python.
"""

import argparse
import sys

import klayout.db as db

# ASAP7 routing stack from V1 up, as GDS layer numbers (asap7.lyp)
FREE_LAYERS = {
    21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5",
    55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9",
}
NAMES = {1: "well", 2: "fin", 7: "gate", 8: "dummy", 10: "gate cut", 11: "active", 12: "nselect",
         13: "pselect", 16: "LIG", 17: "LISD", 18: "V0", 19: "M1"}


def layer_name(layer, datatype):
    name = FREE_LAYERS.get(layer) or NAMES.get(layer) or "layer"
    return f"{name} {layer}/{datatype}"


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"layer_compare: {path} has {len(tops)} top cells")
    return layout


def layer_map(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def placements(cell, layout):
    found = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        found.append((layout.cell(array.cell_index).name, str(array.trans), array.na, array.nb,
                      str(array.a), str(array.b)))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("--limit", type=int, default=10, help="differences listed for each layer")
    args = parser.parse_args()

    base = read(args.base)
    respin = read(args.respin)
    if abs(base.dbu - respin.dbu) > 1e-12:
        sys.exit(f"layer_compare: database units differ ({base.dbu} and {respin.dbu})")
    base_top = base.top_cell().name
    respin_top = respin.top_cell().name
    base_layers = layer_map(base)
    respin_layers = layer_map(respin)
    keys = sorted(set(base_layers) | set(respin_layers))
    if 19 not in {layer for layer, _ in keys}:
        sys.exit("layer_compare: neither layout has an M1 layer (19), so nothing would be compared")

    failures = []
    base_cells = {cell.name for cell in base.each_cell()}
    respin_cells = {cell.name for cell in respin.each_cell()}
    only = sorted(base_cells ^ respin_cells)
    if only:
        print(f"layer_compare: {len(only)} cells in one layout only ({', '.join(only[:5])}), compared within their parents")

    # A cell with the same placed subcells is compared on its own shapes, and its subcells
    # one by one. A cell whose subcells differ (the routing's via cells) is compared flat,
    # since a via cell's M1 enclosure belongs to M1.
    totals = {key: [0, 0, 0, 0.0] for key in keys}
    compared = {}

    def compare(name):
        if name in compared:
            return
        compared[name] = True
        base_cell = base.cell(name)
        respin_cell = respin.cell(name)
        flat = placements(base_cell, base) != placements(respin_cell, respin)
        if not flat:
            for child in {placed[0] for placed in placements(base_cell, base)}:
                if child in respin_cells:
                    compare(child)
        for key in keys:
            before, after = db.Region(), db.Region()
            if key in base_layers:
                before = db.Region(base_cell.begin_shapes_rec(base_layers[key]) if flat else base_cell.shapes(base_layers[key]))
            if key in respin_layers:
                after = db.Region(respin_cell.begin_shapes_rec(respin_layers[key]) if flat else respin_cell.shapes(respin_layers[key]))
            before.merge()
            after.merge()
            difference = before ^ after
            totals[key][0] += before.count()
            totals[key][1] += after.count()
            if difference.is_empty():
                continue
            totals[key][2] += difference.count()
            totals[key][3] += difference.area() * base.dbu ** 2
            if key[0] not in FREE_LAYERS:
                for polygon in list(difference.each())[:args.limit]:
                    box = polygon.bbox()
                    failures.append(f"{layer_name(*key)} in cell {name}: differs at {box.left * base.dbu:.3f} "
                                    f"{box.bottom * base.dbu:.3f} {box.right * base.dbu:.3f} {box.top * base.dbu:.3f}")
        if flat:
            print(f"layer_compare: cell {name} has other placed subcells (vias), so it is compared flat")

    if base_top != respin_top:
        failures.append(f"top cells differ ({base_top} and {respin_top})")
    else:
        compare(base_top)

    print(f"layer_compare: {args.base} ({base_top}) against {args.respin} ({respin_top}), "
          f"{len(compared)} cells compared")
    for key in keys:
        base_count, respin_count, changed, area = totals[key]
        state = "may differ" if key[0] in FREE_LAYERS else ("FAIL" if changed else "same")
        print(f"  {layer_name(*key):16s} {base_count:8d} {respin_count:8d} merged shapes, "
              f"{changed:5d} differing polygons, {area:9.4f} um2  {state}")
    for failure in failures:
        print(f"layer_compare: FAIL {failure}")
    if failures:
        print(f"layer_compare: FAIL ({len(failures)} differences below V1)")
        return 1
    print("layer_compare: PASS (every layer below V1 is the same)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
