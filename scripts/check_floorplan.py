#!/usr/bin/env python3
"""Holds a placed bank or top of either revision and the flow's settings to the floorplan targets."""

import argparse
import csv
import glob
import math
import os
import re
import sys
import tomllib

from layout import BANK_OF, Layout, base_level, fail, flow_script, read_lef_sizes

CHECK = "check_floorplan"
ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Pin edges as the plan places the interfaces
EDGES = {
    "pct_bank": {
        "north": r"ack_|cfg_|tick|stat_|ready$",
        "south": r"lkp_|rsp_|clk$|rst_n$",
        "west": r"scan_",
    },
    "euphrates_pct": {
        "north": r"ack_",
        "south": r"lkp_|rsp_|clk$|rst_n$",
        "west": r"reg_|scan_",
    },
}
SUPPLY_LAYER = {"pct_bank": "M6", "euphrates_pct": "M9"}
GRID_LAYERS = {"pct_bank": {"M1", "M5", "M6"}, "euphrates_pct": {"M1", "M7", "M8", "M9"}}

# Memories of each bank level by master: how many, where they stand and, for those against an
# edge or at the middle, the orientations that face their pins (on the macro's west side in its
# LEF) toward the logic they serve. The derivative's row memories are turned over in the lower
# half, and its tag memories stand back to back at the middle, each facing its own ways.
MEMORY_PLAN = {
    "pct_bank": {
        "fakeram7_64x256": (4, "edge", {"west": ("FN",), "east": ("N",)}),
        "fakeram7_64x28": (4, "edge", {"west": ("FN",), "east": ("N",)}),
        "fakeram_256x64": (1, "south", None),
    },
    "pct_bank_s256": {
        "fakeram7_256x256": (4, "edge", {"west": ("FN", "S"), "east": ("N", "FS")}),
        "fakeram7_256x32": (4, "middle", {"west": ("N", "FS"), "east": ("FN", "S")}),
        "fakeram_256x64": (1, "south", None),
    },
}

# Bank
UTILIZATION = 0.54
HALO = 2.0
SPARE_SHARE = 0.02
SPARE_REACH = 20.0
SPARE_KINDS = ("INV", "BUF", "NAND2", "NOR2", "AOI22", "OAI22", "XNOR2", "SDFH")

# Top
BANKS = 8
CHANNEL = 10.0


def union_area(boxes):
    xs = sorted({v for box in boxes for v in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, -math.inf
        for low, high in spans:
            low = max(low, top)
            if high > low:
                covered += high - low
                top = high
        area += covered * (right - left)
    return area


def overlaps(one, two):
    return one[0] < two[2] - 1e-3 and two[0] < one[2] - 1e-3 and one[1] < two[3] - 1e-3 and two[1] < one[3] - 1e-3


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def derivative_bank_pin(name):
    """The derivative bank's floorplan places its pins from the base bank's order. Its set has two
    more bits and its tag two fewer, so the set's new bits take the rows of the base tag's two
    lowest and every other tag bit the row of the bit two above it."""
    bit = re.fullmatch(r"(ack|lkp)_tag\[(\d+)\]", name)
    if not bit:
        return name
    index = int(bit[2])
    return f"{bit[1]}_set[{index + 6}]" if index < 2 else f"{bit[1]}_tag[{index - 2}]"


# A level whose floorplan renames the rows of the order it reads
PIN_NAMES = {"pct_bank_s256": derivative_bank_pin}


def pin_order(floorplan, level):
    """The committed pin order that the flow places the signal pins from, by pin name."""
    named = re.search(r"place_pins_from_order\s.*?(doc/[\w.]+\.csv)", open(floorplan).read())
    if not named:
        fail(CHECK, f"{floorplan} places its pins from no pin order file")
    path = named[1]
    if not os.path.isfile(path):
        fail(CHECK, f"there is no file {path}")
    rows = list(csv.DictReader(line for line in open(path) if not line.startswith("#")))
    if not rows or not {"pin", "layer", "side"} <= set(rows[0]):
        fail(CHECK, f"{path} has no pin, layer and side columns")
    rename = PIN_NAMES.get(level, lambda name: name)
    return path, {rename(row["pin"]): row for row in rows}


def check_bank(layout, sizes, cells, floorplan, faults, notes):
    die = layout.die
    width, height = die[2] - die[0], die[3] - die[1]

    # Memories: columns against the west and east edges with their pins facing the middle, and
    # in the derivative the tag memories back to back at the middle
    plan = MEMORY_PLAN[layout.design]
    middle = (die[0] + die[2]) / 2
    memories = [cell for cell in cells if cell["kind"].startswith("BLOCK")]
    for memory in memories:
        x0, y0, x1, y1 = memory["box"]
        west = (x0 + x1) / 2 < width / 2
        if memory["master"] not in plan:
            faults.append(f"{memory['name']} is a macro that the floorplan does not plan ({memory['master']})")
            continue
        _, place, orientations = plan[memory["master"]]
        if place == "south":
            if (y0 + y1) / 2 > height / 2:
                faults.append(f"{memory['name']} stands in the north half, away from the lookups")
            continue
        wanted = orientations["west" if west else "east"]
        if place == "edge":
            towards, placed = "the middle", abs(x0 - die[0]) < 0.01 if west else abs(x1 - die[2]) < 0.01
            where = f"against the {'west' if west else 'east'} edge"
        else:
            towards, placed = "its ways", abs((x1 if west else x0) - middle) < 0.01
            where = f"with its {'east' if west else 'west'} side at the middle"
        if memory["orient"] not in wanted:
            faults.append(f"{memory['name']} is {memory['orient']}, and its pins face {towards} only as {' or '.join(wanted)}")
        if not placed:
            faults.append(f"{memory['name']} does not stand {where}")
    expected = sorted(master for master, (count, _, _) in plan.items() for _ in range(count))
    if sorted(cell["master"] for cell in memories) != expected:
        faults.append(f"the bank holds {len(memories)} memories, not four data, four tag and one flowlet memory")
    halo_setting = re.search(r"set halo ([\d.]+)", open(floorplan).read())
    if not halo_setting or float(halo_setting[1]) < HALO:
        faults.append(f"the flow's memory halo is {halo_setting and halo_setting[1]} um, under {HALO}")

    # Keep-outs: no standard cell within a memory's halo
    halos = [(b[0] - HALO, b[1] - HALO, b[2] + HALO, b[3] + HALO) for b in (m["box"] for m in memories)]
    standard = [cell for cell in cells if not cell["kind"].startswith("BLOCK")]
    intruders = [cell["name"] for cell in standard if any(overlaps(cell["box"], halo) for halo in halos)]
    if intruders:
        faults.append(f"{len(intruders)} cells stand in a memory's halo, such as {intruders[0]}")

    # Utilization: standard cells over the core less the memories and their halos
    clipped = [(max(b[0], die[0]), max(b[1], die[1]), min(b[2], die[2]), min(b[3], die[3])) for b in halos]
    free = width * height - union_area(clipped)
    counted = [cell for cell in standard if not re.match(r"(FILLER|DECAP)", cell["master"])]
    cell_area = sum(area(cell["box"]) for cell in counted)
    utilization = cell_area / free
    notes.append(f"utilization {100 * utilization:.1f}% ({cell_area:.0f} um2 of cells on {free:.0f} um2 free of memories and halos), "
                 f"outline {width:.2f} x {height:.2f} um")
    if utilization > UTILIZATION:
        faults.append(f"utilization {100 * utilization:.1f}% is over {100 * UTILIZATION:.0f}%")

    # Spares: a share of the cell area, and one of each kind within reach of every row
    spares = [cell for cell in standard if cell["name"].startswith("spare") and not cell["master"].startswith("TIE")]
    spare_area = sum(area(cell["box"]) for cell in spares)
    notes.append(f"spares {spare_area:.1f} um2, {100 * spare_area / cell_area:.2f}% of the cell area")
    if spare_area < SPARE_SHARE * cell_area:
        faults.append(f"spares take {100 * spare_area / cell_area:.2f}% of the cell area, under {100 * SPARE_SHARE:.0f}%")
    rows = [cell["box"] for cell in standard if not cell["name"].startswith("spare")]
    for kind in SPARE_KINDS:
        places = [((c["box"][0] + c["box"][2]) / 2, (c["box"][1] + c["box"][3]) / 2) for c in spares if c["master"].startswith(kind)]
        far = max((min((math.hypot((b[0] + b[2]) / 2 - x, (b[1] + b[3]) / 2 - y) for x, y in places), default=math.inf)
                   for b in rows[::7]), default=0.0)
        if far > SPARE_REACH:
            faults.append(f"a cell lies {far:.1f} um from the nearest spare {kind}, over {SPARE_REACH:g}")


def check_top(layout, sizes, cells, floorplan, faults, notes):
    # Banks: one row, in bank order from west to east, with narrow channels
    bank = BANK_OF[layout.design]
    banks = sorted((cell for cell in cells if cell["master"] == bank), key=lambda cell: cell["box"][0])
    names = [cell["name"] for cell in banks]
    if len(banks) != BANKS:
        faults.append(f"the top holds {len(banks)} banks, not {BANKS}")
    if names != sorted(names, key=lambda name: [int(v) if v.isdigit() else v for v in re.split(r"(\d+)", name)]):
        faults.append(f"the banks stand as {', '.join(names)} from west to east, not in bank order")
    if len({round(cell['box'][1], 3) for cell in banks}) > 1 or len({cell["orient"] for cell in banks}) > 1:
        faults.append("the banks do not stand in one row with one orientation")
    channels = [right["box"][0] - left["box"][2] for left, right in zip(banks, banks[1:])]
    if channels and (max(channels) > CHANNEL or min(channels) < 0):
        faults.append(f"channels of {min(channels):.2f} to {max(channels):.2f} um between banks, not 0 to {CHANNEL:g}")
    others = [cell["name"] for cell in cells if cell["kind"].startswith("BLOCK") and cell["master"] != bank]
    if others:
        faults.append(f"{len(others)} macros besides the banks, such as {others[0]}")

    # Keep-outs: no standard cell on a bank or its halo
    halo_setting = re.search(r"set halo ([\d.]+)", open(floorplan).read())
    if not halo_setting:
        fail(CHECK, f"{floorplan} sets no halo")
    halo = float(halo_setting[1])
    halos = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in (cell["box"] for cell in banks)]
    standard = [cell for cell in cells if not cell["kind"].startswith("BLOCK")]
    intruders = [cell["name"] for cell in standard if any(overlaps(cell["box"], box) for box in halos)]
    if intruders:
        faults.append(f"{len(intruders)} cells stand on a bank or its halo, such as {intruders[0]}")
    cell_area = sum(area(cell["box"]) for cell in standard if not re.match(r"(FILLER|DECAP|TAPCELL)", cell["master"]))
    notes.append(f"{len(banks)} banks, channels {min(channels, default=0):.2f} to {max(channels, default=0):.2f} um, "
                 f"{cell_area:.0f} um2 of standard cells, die {layout.die[2] - layout.die[0]:.2f} x {layout.die[3] - layout.die[1]:.2f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block, such as the bank's abstract")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.def_file):
        fail(CHECK, f"there is no file {arguments.def_file}")
    layout = Layout(arguments.def_file)
    level = base_level(layout.design)
    if layout.design not in MEMORY_PLAN and layout.design not in BANK_OF:
        fail(CHECK, f"no floorplan plan for {layout.design}")
    limits = f"signoff/{layout.design}.limits.toml"
    setup, floorplan = flow_script(layout.design, "setup"), flow_script(layout.design, "floorplan")
    for path in [limits, setup, floorplan] + arguments.lef:
        if not os.path.isfile(path):
            fail(CHECK, f"there is no file {path}")
    lefs = glob.glob(f"{arguments.platform}/lef/*.lef") + arguments.lef
    if not lefs:
        fail(CHECK, f"no LEF in {arguments.platform}/lef")
    sizes = read_lef_sizes(lefs)
    if layout.unplaced:
        fail(CHECK, f"{layout.unplaced} components are not placed")
    unknown = sorted({part["master"] for part in layout.components.values()} - set(sizes))
    if unknown:
        fail(CHECK, f"{unknown[0]} is in no LEF")
    cells = [{"name": name, "master": part["master"], "orient": part["orient"], "kind": sizes[part["master"]][2],
              "box": layout.box(name, sizes)} for name, part in layout.components.items()]
    faults, notes = [], []
    die = layout.die

    outside = [cell["name"] for cell in cells if cell["box"][0] < die[0] - 1e-3 or cell["box"][1] < die[1] - 1e-3
               or cell["box"][2] > die[2] + 1e-3 or cell["box"][3] > die[3] + 1e-3]
    if outside:
        faults.append(f"{len(outside)} instances lie outside the die, such as {outside[0]}")
    if level == "pct_bank":
        check_bank(layout, sizes, cells, floorplan, faults, notes)
    else:
        check_top(layout, sizes, cells, floorplan, faults, notes)

    # Pins: each on the edge and layer of the committed order and on the plan's edge, signals on
    # M4 and M5
    order_path, order = pin_order(floorplan, layout.design)
    signals = {name for name, pin in layout.pins.items() if not pin["supply"]}
    for name in sorted(set(order) - signals):
        faults.append(f"pin {name} of {order_path} is not in the layout")
    for name, pin in layout.pins.items():
        x, y = pin["x"], pin["y"]
        side = {abs(y - die[3]): "north", abs(y - die[1]): "south", abs(x - die[0]): "west", abs(x - die[2]): "east"}
        edge = side[min(side)]
        if pin["supply"]:
            if pin["layer"] != SUPPLY_LAYER[level]:
                faults.append(f"supply pin {name} is on {pin['layer']}, not {SUPPLY_LAYER[level]}")
            continue
        row = order.get(name)
        if row is None:
            faults.append(f"pin {name} is not in {order_path}")
        elif (row["side"], row["layer"]) != (edge, pin["layer"]):
            faults.append(f"pin {name} is on the {edge} edge on {pin['layer']}, and {order_path} puts it on the "
                          f"{row['side']} edge on {row['layer']}")
        wanted = next((edge for edge, pattern in EDGES[level].items() if re.match(pattern, name)), None)
        if wanted is None:
            faults.append(f"pin {name} belongs to no edge of the plan")
        elif edge != wanted:
            faults.append(f"pin {name} is on the {edge} edge, not the {wanted}")
        if pin["layer"] not in ("M4", "M5"):
            faults.append(f"pin {name} is on {pin['layer']}")

    # Routing layers: the flow's, the limits' and what the layout holds
    routing = tomllib.load(open(limits, "rb")).get("routing", {})
    top = routing.get("top_layer", "M6")
    setting = re.search(r"set_routing_layers -signal (\S+)-(\S+) -clock (\S+)-(\S+)", open(setup).read())
    if not setting:
        faults.append("the flow sets no signal and clock routing layers")
    elif max(ORDER.index(setting[2]), ORDER.index(setting[4])) > ORDER.index(top):
        faults.append(f"the flow routes up to {setting[2]} and {setting[4]}, above {top}")
    high = sorted(layer for layer in layout.signal_layers if ORDER.index(layer) > ORDER.index(top))
    if high:
        faults.append(f"signal wires on {', '.join(high)}, above {top}")
    supply_top = routing.get("top_supply_layer", "M9")
    high = sorted(layer for layer in layout.special_layers if ORDER.index(layer) > ORDER.index(supply_top))
    if high:
        faults.append(f"supply wires on {', '.join(high)}, above {supply_top}")
    grid = GRID_LAYERS[level]
    if layout.special_layers and not grid <= layout.special_layers:
        faults.append(f"the power grid is on {', '.join(sorted(layout.special_layers))}, not {', '.join(sorted(grid))}")

    for note in notes:
        print(f"{CHECK}: {note}")
    for fault in faults:
        print(f"{CHECK}: FAIL {fault}")
    print(f"{CHECK}: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
