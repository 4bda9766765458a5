#!/usr/bin/env python3
"""Holds the placed pct_bank and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

UTILIZATION = 0.54
HALO = 2.0
SPARE_SHARE = 0.02
SPARE_REACH = 20.0
SPARE_KINDS = ("INV", "BUF", "NAND2", "NOR2", "AOI22", "OAI22", "XNOR2", "SDFH")
CHAINS = 2
EDGES = {
    "north": r"ack_|cfg_|tick|stat_|ready$",
    "south": r"lkp_|rsp_|clk$|rst_n$",
    "west": r"scan_",
}
ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def fail(text):
    sys.exit(f"check_floorplan: cannot run: {text}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            sizes[name] = (float(size[1]), float(size[2]), kind[1] if kind else "")
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    cells = []
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?:\s+\+ SOURCE \w+)?\s+\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", section, re.M):
        if master not in sizes:
            fail(f"{master} is in no LEF")
        width, height, kind = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        cells.append({"name": name.replace("\\", ""), "master": master, "orient": orient, "kind": kind,
                      "box": (x, y, x + width, y + height)})
    placed = len(re.findall(r"^\s*- ", section, re.M))
    if placed != len(cells):
        fail(f"{placed - len(cells)} components are not placed")
    pins = {}
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)[1]
    for entry in block.split(";\n"):
        name = re.search(r"- (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        where = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        if name and where:
            pins[name[1].replace("\\", "")] = (layer[1] if layer else "", float(where[1]) / units, float(where[2]) / units,
                                               "USE POWER" in entry or "USE GROUND" in entry)
    nets = defaultdict(list)
    block = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (block[1] if block else "").split(";\n"):
        name = re.search(r"- (\S+)", entry)
        if name:
            nets[name[1].replace("\\", "")] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", entry)]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", special[1])) if special else set()
    signal_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", block[1])) if block else set()
    return die, cells, pins, nets, special_layers, signal_layers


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--limits", default="signoff/pct_bank.limits.toml")
    parser.add_argument("--flow", default="flow/pct_bank")
    arguments = parser.parse_args()
    for path in (arguments.def_file, arguments.limits, f"{arguments.flow}/setup.tcl", f"{arguments.flow}/floorplan.tcl"):
        if not os.path.isfile(path):
            fail(f"there is no file {path}")
    lefs = glob.glob(f"{arguments.platform}/lef/*.lef")
    if not lefs:
        fail(f"no LEF in {arguments.platform}/lef")
    die, cells, pins, nets, special_layers, signal_layers = read_def(arguments.def_file, read_lef_sizes(lefs))
    faults, notes = [], []
    width, height = die[2] - die[0], die[3] - die[1]

    # Memories: columns against the west and east edges with their pins facing the middle
    memories = [cell for cell in cells if cell["kind"].startswith("BLOCK")]
    for memory in memories:
        x0, y0, x1, y1 = memory["box"]
        west = (x0 + x1) / 2 < width / 2
        if memory["master"] in ("fakeram7_64x256", "fakeram7_64x28"):
            wanted, edge = ("FN", abs(x0 - die[0]) < 0.01) if west else ("N", abs(x1 - die[2]) < 0.01)
            if memory["orient"] != wanted:
                faults.append(f"{memory['name']} is {memory['orient']}, and its pins face the middle only as {wanted}")
            if not edge:
                faults.append(f"{memory['name']} does not stand against the {'west' if west else 'east'} edge")
        elif memory["master"] == "fakeram_256x64":
            if (y0 + y1) / 2 > height / 2:
                faults.append(f"{memory['name']} stands in the north half, away from the lookups")
        else:
            faults.append(f"{memory['name']} is a macro that the floorplan does not plan ({memory['master']})")
    if sorted(cell["master"] for cell in memories) != sorted(["fakeram7_64x256"] * 4 + ["fakeram7_64x28"] * 4 + ["fakeram_256x64"]):
        faults.append(f"the bank holds {len(memories)} memories, not four data, four tag and one flowlet memory")
    halo_setting = re.search(r"set halo ([\d.]+)", open(f"{arguments.flow}/floorplan.tcl").read())
    if not halo_setting or float(halo_setting[1]) < HALO:
        faults.append(f"the flow's memory halo is {halo_setting and halo_setting[1]} um, under {HALO}")

    # Keep-outs: no standard cell within a memory's halo
    halos = [(b[0] - HALO, b[1] - HALO, b[2] + HALO, b[3] + HALO) for b in (m["box"] for m in memories)]
    standard = [cell for cell in cells if not cell["kind"].startswith("BLOCK")]
    intruders = [cell["name"] for cell in standard if any(overlaps(cell["box"], halo) for halo in halos)]
    if intruders:
        faults.append(f"{len(intruders)} cells stand in a memory's halo, such as {intruders[0]}")
    outside = [cell["name"] for cell in cells if cell["box"][0] < die[0] - 1e-3 or cell["box"][1] < die[1] - 1e-3
               or cell["box"][2] > die[2] + 1e-3 or cell["box"][3] > die[3] + 1e-3]
    if outside:
        faults.append(f"{len(outside)} instances lie outside the die, such as {outside[0]}")

    # Utilization: standard cells over the core less the memories and their halos
    clipped = [(max(b[0], die[0]), max(b[1], die[1]), min(b[2], die[2]), min(b[3], die[3])) for b in halos]
    free = width * height - union_area(clipped)
    counted = [cell for cell in standard if not re.match(r"(FILLER|DECAP)", cell["master"])]
    cell_area = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in counted)
    utilization = cell_area / free
    notes.append(f"utilization {100 * utilization:.1f}% ({cell_area:.0f} um2 of cells on {free:.0f} um2 free of memories and halos), "
                 f"outline {width:.2f} x {height:.2f} um")
    if utilization > UTILIZATION:
        faults.append(f"utilization {100 * utilization:.1f}% is over {100 * UTILIZATION:.0f}%")

    # Pins on their edges, signals on M4 and M5, supplies on M6
    for name, (layer, x, y, supply) in pins.items():
        side = {abs(y - die[3]): "north", abs(y - die[1]): "south", abs(x - die[0]): "west", abs(x - die[2]): "east"}
        edge = side[min(side)]
        if supply:
            if layer != "M6":
                faults.append(f"supply pin {name} is on {layer}, not M6")
            continue
        wanted = next((edge for edge, pattern in EDGES.items() if re.match(pattern, name)), None)
        if wanted is None:
            faults.append(f"pin {name} belongs to no edge of the plan")
        elif edge != wanted:
            faults.append(f"pin {name} is on the {edge} edge, not the {wanted}")
        if layer not in ("M4", "M5"):
            faults.append(f"pin {name} is on {layer}")

    # Routing layers: the flow's, the limits' and what the layout holds
    top = tomllib.load(open(arguments.limits, "rb")).get("routing", {}).get("top_layer", "M6")
    setting = re.search(r"set_routing_layers -signal (\S+)-(\S+) -clock (\S+)-(\S+)", open(f"{arguments.flow}/setup.tcl").read())
    if not setting:
        faults.append("the flow sets no signal and clock routing layers")
    elif max(ORDER.index(setting[2]), ORDER.index(setting[4])) > ORDER.index(top):
        faults.append(f"the flow routes up to {setting[2]} and {setting[4]}, above {top}")
    high = sorted(layer for layer in special_layers | signal_layers if ORDER.index(layer) > ORDER.index(top))
    if high:
        faults.append(f"wires on {', '.join(high)}, above {top}")
    if special_layers and not {"M1", "M5", "M6"} <= special_layers:
        faults.append(f"the power grid is on {', '.join(sorted(special_layers))}, not M1 rails with M5 and M6 straps")

    # Scan chains: from each scan input through every scan flop once to its output
    pins_of = defaultdict(dict)
    for net, terms in nets.items():
        for owner, pin in terms:
            pins_of[owner][pin] = net
    readers = defaultdict(list)
    for net, terms in nets.items():
        readers[net] = [(owner, pin) for owner, pin in terms]
    flops = {cell["name"] for cell in standard if cell["master"].startswith("SDFH") and not cell["name"].startswith("spare")}
    repeaters = {cell["name"] for cell in standard if re.match(r"(BUF|INV|HB)", cell["master"])}

    def reached(net, wanted):
        """The flop SI pins or ports that a net reaches, through buffers and inverters that repair added."""
        found, waiting, visited = set(), [net], set()
        while waiting:
            net = waiting.pop()
            visited.add(net)
            for owner, pin in readers[net]:
                if (owner, pin) == wanted or pin == "SI" and owner in flops:
                    found.add(owner if pin == "SI" else wanted)
                elif owner in repeaters and pin == "A" and pins_of[owner].get("Y") not in visited | {None}:
                    waiting.append(pins_of[owner]["Y"])
        return found

    seen, lengths = set(), []
    for chain in range(CHAINS):
        net, end = pins_of["PIN"].get(f"scan_in[{chain}]"), ("PIN", f"scan_out[{chain}]")
        length = 0
        while net is not None:
            step = reached(net, end)
            if end in step or len(step) != 1:
                break
            flop = step.pop()
            if flop in seen:
                faults.append(f"chain {chain} meets {flop} twice")
                break
            seen.add(flop)
            length += 1
            net = pins_of[flop].get("QN")
        if length and not (net is not None and end in reached(net, end)):
            faults.append(f"chain {chain} stops after {length} flops short of scan_out[{chain}]")
        lengths.append(length)
    if not any(lengths):
        notes.append(f"scan chains are not stitched yet ({len(flops)} scan flops)")
    else:
        if seen != flops:
            faults.append(f"{len(flops - seen)} scan flops are on no chain")
        if max(lengths) - min(lengths) > 1:
            faults.append(f"chains of {lengths} flops are not balanced")
        notes.append(f"scan chains of {', '.join(map(str, lengths))} flops")
    enables = [name for name in flops if "SE" not in pins_of[name]]
    if enables:
        faults.append(f"{len(enables)} scan flops have no scan enable, such as {enables[0]}")

    # Spares: a share of the cell area, and one of each kind within reach of every row
    spares = [cell for cell in standard if cell["name"].startswith("spare") and not cell["master"].startswith("TIE")]
    spare_area = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in spares)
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

    for note in notes:
        print(f"check_floorplan: {note}")
    for fault in faults:
        print(f"check_floorplan: FAIL {fault}")
    print(f"check_floorplan: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
