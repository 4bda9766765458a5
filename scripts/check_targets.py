#!/usr/bin/env python3
"""Block targets that sign-off does not measure, on the routed levels and the testbench's logs."""

import argparse
import bisect
import glob
import json
import math
import os
import re
import sys

from check_floorplan import area, union_area
from layout import BANK_OF, Layout, flow_script, read_lef_sizes

CHECK = "check_targets"

# Targets of the block implementation specification and the plan
UTILIZATION_PCT = 54.0
BANKS = 8
CHANNEL_UM = 10.0
SLVT_PCT = 28.0
SPARE_SHARE_PCT = 2.0
SPARE_REACH_UM = 20.0
IR_DROP_PCT = 3.0
LATENCY_CYCLES = 16
FULL_RATE_PCT = 100.0

FLAT_RUNS = {("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")}
# A lookup to a free bank, alone and behind a saturated bank
LATENCY_FIGURES = ("idle_lookup_latency", "hol_lookup_latency")

FILL = re.compile(r"(FILLER|DECAP)")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)$")


class Unreadable(Exception):
    pass


def need(path):
    if not path or not os.path.isfile(path) or not os.path.getsize(path):
        raise Unreadable(f"there is no file {path}")
    return path


def read_sites(paths):
    sites = {}
    for path in paths:
        for name, body in re.findall(r"^SITE (\S+)(.*?)^END \1", open(path).read(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sites[name] = (float(size[1]), float(size[2]))
    return sites


def read_rows(path, sites):
    """The DEF's rows as boxes in microns."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    lines = re.findall(r"^ROW .*$", text, re.M)
    if not units or not lines:
        raise Unreadable(f"{path} has no units or no rows")
    scale = float(units[1])
    rows = []
    for line in lines:
        row = re.fullmatch(r"ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+) ;", line.strip())
        if not row:
            raise Unreadable(f"{path}: unread row '{line.strip()}'")
        site, x, y, columns, count, step_x, step_y = row.groups()
        if site not in sites:
            raise Unreadable(f"row site {site} is in no LEF")
        width, height = sites[site]
        x, y = float(x) / scale, float(y) / scale
        rows.append((x, y, x + max(int(columns) * float(step_x) / scale, width),
                     y + max(int(count) * float(step_y) / scale, height)))
    return rows


def placed_cells(layout, sizes):
    unknown = sorted({part["master"] for part in layout.components.values()} - set(sizes))
    if unknown:
        raise Unreadable(f"{unknown[0]} in {layout.design} is in no LEF")
    if layout.unplaced:
        raise Unreadable(f"{layout.unplaced} components of {layout.design} are unplaced or unread")
    return [{"name": name, "master": part["master"], "kind": sizes[part["master"]][2], "box": layout.box(name, sizes)}
            for name, part in layout.components.items()]


def setting(path, pattern, what):
    found = re.search(pattern, open(need(path)).read(), re.S)
    if not found:
        raise Unreadable(f"{path} sets no {what}")
    return found[1]


def bounds(boxes):
    return min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)


def is_macro(cell):
    return cell["kind"].startswith("BLOCK")


# Standard cells as the plan counts them: logic, scan flops, tree, repair, spares, taps and ties
def standard_cells(cells):
    return [cell for cell in cells if not is_macro(cell) and not FILL.match(cell["master"])]


# Bank utilization over the core less the memories and their halos
def utilization(bank, halo):
    cells, rows = bank
    core = bounds(rows)
    halos = [(max(b[0] - halo, core[0]), max(b[1] - halo, core[1]), min(b[2] + halo, core[2]), min(b[3] + halo, core[3]))
             for b in (cell["box"] for cell in cells if is_macro(cell))]
    free = area(core) - union_area(halos)
    counted = sum(area(cell["box"]) for cell in standard_cells(cells))
    share = 100 * counted / free
    # The specification gives the target as a whole percent, which sizes the bank, so the figure
    # meets it when it rounds to that percent.
    return (f"{share:.1f}% ({counted:.0f} um2 of standard cells on {free:.0f} um2 of core free of the memories "
            f"and their {halo:g} um halos, target {UTILIZATION_PCT:g}% to the whole percent)",
            round(share) == UTILIZATION_PCT)


# Channels between neighbouring banks at the top
def channels(cells, bank):
    banks = sorted((cell for cell in cells if cell["master"] == bank), key=lambda cell: cell["box"][0])
    if len(banks) != BANKS:
        raise Unreadable(f"the top holds {len(banks)} {bank} instances, not {BANKS}")
    if len({round(cell["box"][1], 3) for cell in banks}) > 1:
        return "the banks stand in more than one row", False
    widths = [right["box"][0] - left["box"][2] for left, right in zip(banks, banks[1:])]
    worst = max(range(len(widths)), key=lambda index: widths[index])
    text = (f"{min(widths):.2f} to {max(widths):.2f} um, widest between {banks[worst]['name']} and "
            f"{banks[worst + 1]['name']} (limit {CHANNEL_UM:g} um)")
    return text, max(widths) <= CHANNEL_UM and min(widths) >= 0


# SLVT share of the block's cells, eight banks and the top, without fill, decap and taps
def slvt(bank, top):
    counts = {}
    for level, cells in (("bank", bank), ("top", top)):
        counted = [cell for cell in cells if not is_macro(cell) and not PHYSICAL.match(cell["master"])]
        if not counted:
            raise Unreadable(f"the {level} has no standard cell")
        counts[level] = (sum(cell["master"].endswith("_SL") for cell in counted), len(counted))
    low = BANKS * counts["bank"][0] + counts["top"][0]
    total = BANKS * counts["bank"][1] + counts["top"][1]
    share = 100 * low / total
    levels = ", ".join(f"{level} {100 * low / count:.1f}%" for level, (low, count) in counts.items())
    return f"{share:.1f}% ({low} of {total} cells; {levels}; limit {SLVT_PCT:g}%)", share <= SLVT_PCT


def spare_kinds(place):
    masters = setting(place, r"add_spare_clusters\s+\S+\s+\S+\s+\{([^}]*)\}", "spare masters")
    return sorted({name.split("_")[0].lower() for name in masters.split()})


# Spares that a metal-only change has put to use, which count as logic from then on
USED_SPARES = set()


def read_used_spares(path):
    """The spare column of an ECO's mapping: gate, master, spare, then its place and distance."""
    used = set()
    with open(need(path)) as mapping:
        for number, line in enumerate(mapping, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = [field.strip() for field in line.split(",")]
            if len(fields) != 6 or not SPARE.match(fields[2]):
                raise Unreadable(f"{path}:{number}: not a mapping line: {line.strip()}")
            used.add(fields[2])
    if not used:
        raise Unreadable(f"{path} names no spare")
    return used


def spares(cells):
    """Spare gates and flops by kind that are still free; the clusters' tie cells are no spares."""
    found = {}
    for cell in cells:
        name = SPARE.match(cell["name"])
        if name and cell["name"] not in USED_SPARES:
            found.setdefault(name[2], []).append(cell)
    return found


# Spare area against the bank's standard-cell area, scan flops and spares included
def spare_share(cells):
    found = [cell for group in spares(cells).values() for cell in group]
    spare_area = sum(area(cell["box"]) for cell in found)
    count = len(found)
    cell_area = sum(area(cell["box"]) for cell in standard_cells(cells))
    share = 100 * spare_area / cell_area
    return (f"{share:.2f}% ({spare_area:.1f} um2 in {count} spares of {cell_area:.0f} um2 of standard cells, "
            f"limit at least {SPARE_SHARE_PCT:g}%)", share >= SPARE_SHARE_PCT)


def farthest(places, points):
    """The point farthest from its nearest place, and that distance."""
    places = sorted(places)
    xs = [x for x, _ in places]
    far, where = -1.0, None
    for x, y in points:
        best = math.inf
        start = bisect.bisect_left(xs, x)
        for step, stop in ((1, len(places)), (-1, -1)):
            index = start if step == 1 else start - 1
            while index != stop and (xs[index] - x) ** 2 < best:
                best = min(best, (xs[index] - x) ** 2 + (places[index][1] - y) ** 2)
                index += step
        if best > far:
            far, where = best, (x, y)
    return math.sqrt(far), where


def samples(box, step):
    xs = [box[0] + step * i for i in range(int((box[2] - box[0]) / step) + 1)] + [box[2]]
    ys = [box[1] + step * i for i in range(int((box[3] - box[1]) / step) + 1)] + [box[3]]
    return [(x, y) for x in xs for y in ys]


# Reach from every point of the rows, where cells can be placed, to a spare of each kind. Points
# without a row (the memories, their halos and the corners beside them) hold no cell that a spare
# could replace, so the reach over the whole core is printed without a judgement.
def spare_reach(bank, kinds):
    cells, rows = bank
    groups = spares(cells)
    missing = [kind for kind in kinds if kind not in groups]
    if missing:
        return f"no spare of kind {', '.join(missing)}", False
    centres = {kind: [((c["box"][0] + c["box"][2]) / 2, (c["box"][1] + c["box"][3]) / 2) for c in groups[kind]]
               for kind in kinds}
    points = [point for row in rows for point in samples(row, 0.5)]
    everywhere = samples(bounds(rows), 1.0)
    worst = {kind: farthest(centres[kind], points) for kind in kinds}
    overall = max(farthest(centres[kind], everywhere)[0] for kind in kinds)
    kind = max(worst, key=lambda name: worst[name][0])
    far, (x, y) = worst[kind]
    spread = ", ".join(f"{name} {worst[name][0]:.1f}" for name in kinds)
    return (f"{far:.1f} um from ({x:.1f}, {y:.1f}) on the rows to the nearest {kind} (limit {SPARE_REACH_UM:g} um; "
            f"by kind {spread}; {overall:.1f} um over the whole core, memories included)", far <= SPARE_REACH_UM)


# Each supply net's worst drop and the level's share of the limit stand in the ir check's items
# (drop/NET), and the worst drop in the figure ir_drop_pct, which must agree.
def rail_drops(path, design):
    report = json.load(open(need(path)))
    if report.get("top") != design:
        raise Unreadable(f"{path} is a report on {report.get('top')}, not {design}")
    check = report.get("checks", {}).get("ir", {})
    worst = report.get("figures", {}).get("ir_drop_pct")
    items = check.get("items", [])
    if check.get("status") not in ("pass", "fail") or worst is None or not items:
        raise Unreadable(f"{path} ({report.get('verdict')}) has no ir check that ran, or no figure ir_drop_pct")
    drops = {}
    for item in items:
        name = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"([\d.]+) % \(at most ([\d.]+)\)", item.get("text", ""))
        if not name or not value:
            raise Unreadable(f"{path}: ir item {item.get('name')} reads '{item.get('text')}'")
        drops[name[1]] = (float(value[1]), float(value[2]))
    if abs(max(drop for drop, _ in drops.values()) - worst) > 1e-3:
        raise Unreadable(f"{path}: the nets' worst drop is not ir_drop_pct {worst:.4f}%")
    return drops


# Static IR drop per rail: each level's worst drop on the net, added. The top's report names the
# revision, whose bank must have written the other.
def ir_drop(bank_report, top_report):
    top_level = json.load(open(need(top_report))).get("top")
    if top_level not in BANK_OF:
        raise Unreadable(f"{top_report} is a report on {top_level}, which is no top level of this block")
    bank, top = rail_drops(bank_report, BANK_OF[top_level]), rail_drops(top_report, top_level)
    if set(bank) != set(top):
        raise Unreadable(f"the bank's rails {sorted(bank)} are not the top's {sorted(top)}")
    lines = []
    for rail in sorted(bank):
        total = bank[rail][0] + top[rail][0]
        lines.append((f"{rail} {total:.2f}% (bank {bank[rail][0]:.2f}% of its {bank[rail][1]:g}%, top {top[rail][0]:.2f}% "
                      f"of its {top[rail][1]:g}%; limit {IR_DROP_PCT:g}%)", total <= IR_DROP_PCT))
    return lines


# Figure lines of the flat timing summary; its own FAIL lines are left to the flat timing target.
def flat_figures(path):
    figures = {}
    for number, line in enumerate(open(need(path)), 1):
        words = line.split()
        if not words or line.startswith("#") or (len(words) >= 3 and words[2] == "FAIL"):
            continue
        if len(words) == 4 and re.fullmatch(r"-?\d+(\.\d+)?", words[3]):
            figures[(words[0], words[1], words[2])] = float(words[3])
        else:
            raise Unreadable(f"{path}:{number} is not a figure line: {line.strip()}")
    return figures


# Clock skew and insertion delay between the levels, from each flat timing run
def clock_tree(summary):
    figures = flat_figures(summary)
    names = ("clk_boundary_skew_ns", "clk_boundary_skew_limit_ns", "clk_latency_top_min_ns", "clk_latency_top_max_ns",
             "clk_latency_banks_min_ns", "clk_latency_banks_max_ns")
    for run in sorted(FLAT_RUNS):
        missing = [name for name in names if (*run, name) not in figures]
        if missing:
            raise Unreadable(f"{summary} lacks {missing[0]} for {' '.join(run)}")
    skews = {run: figures[(*run, "clk_boundary_skew_ns")] - figures[(*run, "clk_boundary_skew_limit_ns")]
             for run in FLAT_RUNS}
    worst = max(skews, key=skews.get)
    skew, limit = figures[(*worst, "clk_boundary_skew_ns")], figures[(*worst, "clk_boundary_skew_limit_ns")]
    delays = []
    for corner in ("SS", "FF"):
        runs = [run for run in FLAT_RUNS if run[1] == corner]
        pick = lambda name, choose: choose(figures[(*run, name)] for run in runs)
        delays.append(f"{corner} top {pick('clk_latency_top_min_ns', min):.3f} to {pick('clk_latency_top_max_ns', max):.3f} ns, "
                      f"banks {pick('clk_latency_banks_min_ns', min):.3f} to {pick('clk_latency_banks_max_ns', max):.3f} ns")
    return [(f"skew {skew:.3f} ns between registers that a path joins across the bank boundary, worst in "
             f"{' '.join(worst)} (limit {limit:.3f} ns)", skew <= limit),
            (f"insertion delay at the boundary registers, {'; '.join(delays)} (no limit of its own)", True)]


def bench_figures(logs, name):
    """Every FIGURE line of that name, from runs that passed."""
    values = []
    for path in logs:
        text = open(path, errors="replace").read()
        lines = re.findall(rf"^FIGURE {name}\b(.*)$", text, re.M)
        if not lines:
            continue
        own = [line for line in text.splitlines() if not line.startswith("- ")]
        if not own or own[-1].strip() != "BENCH PASS":
            raise Unreadable(f"{os.path.basename(path)} gives {name} but did not end in BENCH PASS")
        for line in lines:
            value = re.fullmatch(r" (\d+(?:\.\d+)?)", line)
            if not value:
                raise Unreadable(f"{os.path.basename(path)}: unread line 'FIGURE {name}{line}'")
            values.append((float(value[1]), os.path.basename(path)))
    if not values:
        raise Unreadable(f"no FIGURE {name} line in {len(logs)} logs")
    return values


def latency(logs):
    found = [(value, log, name) for name in LATENCY_FIGURES for value, log in bench_figures(logs, name)]
    value, log, name = max(found)
    return (f"{value:g} cycles for a lookup to a free bank ({name} in {log}, worst of {len(found)} figures; "
            f"limit {LATENCY_CYCLES})", value <= LATENCY_CYCLES)


def throughput(logs):
    value, log = min(bench_figures(logs, "throughput_pct"))
    return f"{value:.2f}% of one acknowledgment and one lookup per cycle ({log}, limit {FULL_RATE_PCT:g}%)", value >= FULL_RATE_PCT


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--bank-lef", required=True, help="the bank's abstract, as the top places it")
    parser.add_argument("--bank-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--flat-summary", required=True)
    parser.add_argument("--sim-logs", required=True, help="the testbench's logs, as a glob")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--used-spares", help="an ECO's mapping of gates to spares, whose spares no longer count")
    arguments = parser.parse_args()
    if arguments.used_spares:
        USED_SPARES.update(read_used_spares(arguments.used_spares))

    results = []

    def target(name, run, *args):
        try:
            found = run(*args)
        except (Unreadable, OSError, ValueError, KeyError, TypeError) as error:
            results.append((name, f"cannot be read: {error}", False))
            return
        for text, passed in found if isinstance(found, list) else [found]:
            results.append((name, text, passed))

    lefs = glob.glob(f"{arguments.platform}/lef/*.lef")
    sizes = read_lef_sizes(lefs + ([arguments.bank_lef] if os.path.isfile(arguments.bank_lef) else []))
    sites = read_sites(lefs)

    # Each level's layout is read once, and a level that can't be read fails each of its targets.
    # Each layout names its level, and the top must hold the bank whose layout is given.
    names = {}

    def read_bank():
        layout = Layout(need(arguments.bank_def))
        if layout.design not in BANK_OF.values():
            raise Unreadable(f"{arguments.bank_def} holds {layout.design}, which is no bank level of this block")
        names["bank"] = layout.design
        return placed_cells(layout, sizes), read_rows(arguments.bank_def, sites)

    def read_top():
        need(arguments.bank_lef)
        layout = Layout(need(arguments.top_def))
        if layout.design not in BANK_OF:
            raise Unreadable(f"{arguments.top_def} holds {layout.design}, which is no top level of this block")
        if names.get("bank", BANK_OF[layout.design]) != BANK_OF[layout.design]:
            raise Unreadable(f"{arguments.top_def} holds {layout.design}, whose bank is not {names['bank']}")
        names["top"] = layout.design
        return placed_cells(layout, sizes)

    levels = {}
    for level, read in (("bank", read_bank), ("top", read_top)):
        try:
            levels[level] = read()
        except (Unreadable, OSError, TypeError, ValueError) as error:
            levels[level] = Unreadable(error)

    def layout(level):
        if isinstance(levels[level], Exception):
            raise levels[level]
        return levels[level]

    def halo():
        return float(setting(flow_script(names["bank"], "floorplan"), r"set halo ([\d.]+)", "memory halo"))

    logs = sorted(glob.glob(arguments.sim_logs))

    target("utilization", lambda: utilization(layout("bank"), halo()))
    target("channels", lambda: channels(layout("top"), BANK_OF[names["top"]]))
    target("slvt", lambda: slvt(layout("bank")[0], layout("top")))
    target("spare_share", lambda: spare_share(layout("bank")[0]))
    target("spare_reach", lambda: spare_reach(layout("bank"), spare_kinds(flow_script(names["bank"], "place"))))
    target("ir_drop", ir_drop, arguments.bank_report, arguments.top_report)
    target("clock_tree", clock_tree, arguments.flat_summary)
    target("latency", latency, logs)
    target("throughput", throughput, logs)

    for name, text, passed in results:
        print(f"{CHECK}: {name:12} {'PASS' if passed else 'FAIL'} {text}")
    failed = sum(not passed for _, _, passed in results)
    print(f"{CHECK}: {'FAIL' if failed else 'PASS'} ({failed} of {len(results)} lines fail)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
