#!/usr/bin/env python3
"""Power of a sign-off run by part, from the power check's instances.tsv."""

import argparse
import csv
import fnmatch
import sys
import tomllib

from layout import BANK_OF

# Parts in the order of the table, each with the test that puts an instance into it
PARTS = [
    ("memories, Liberty internal", lambda name, cell: cell.startswith("fakeram")),
    ("scan flops", lambda name, cell: cell.startswith("SDF")),
    ("clock tree buffers", lambda name, cell: name.startswith("clkbuf_") or name.startswith("clkload")),
    ("clock gates", lambda name, cell: cell.startswith("ICG")),
    ("hold buffers", lambda name, cell: name.startswith("hold")),
    ("banks, each with its own run's power", lambda name, cell: cell in BANK_OF.values()),
    ("the rest", lambda name, cell: True),
]


def fail(message):
    print(f"power_parts: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--limits", required=True, help="the level's limits file, for [power.macro_mw]")
    parser.add_argument("--total", type=float, help="the run's power_mw, which the parts must add up to")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=MW",
                        help="a hardened block's power from its own run, which the check adds to each instance")
    args = parser.parse_args()

    blocks = {}
    for entry in args.block:
        cell, _, value = entry.partition("=")
        try:
            blocks[cell] = float(value)
        except ValueError:
            fail(f"--block {entry} is not CELL=MW")

    with open(args.limits, "rb") as handle:
        stated = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    mw = {part: 0.0 for part, _ in PARTS}
    count = {part: 0 for part, _ in PARTS}
    memory_leakage = 0.0
    stated_mw = 0.0
    try:
        with open(args.instances, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {args.instances}: {error}")
    if not rows or "total_w" not in rows[0]:
        fail(f"{args.instances} has no instance rows with a total_w column")
    for row in rows:
        name, cell = row["instance"], row["cell"]
        try:
            total = float(row["total_w"]) * 1000.0
            leakage = float(row["leakage_w"]) * 1000.0
        except ValueError:
            fail(f"unreadable power in the row of {name}")
        for part, member in PARTS:
            if member(name, cell):
                break
        if part == "memories, Liberty internal":
            memory_leakage += leakage
            total -= leakage
            for pattern, value in stated.items():
                if fnmatch.fnmatchcase(cell, pattern):
                    stated_mw += value
        total += blocks.get(cell, 0.0)
        mw[part] += total
        if not cell.startswith(("FILLER", "TAPCELL")):
            count[part] += 1

    lines = [("memories, stated power", stated_mw, ""), ("memories, Liberty leakage", memory_leakage, "")]
    lines += [(part, mw[part], count[part]) for part, _ in PARTS if count[part]]
    whole = sum(value for _, value, _ in lines)
    print(f"{'part':<40} {'cells':>7} {'mW':>9}")
    for part, value, cells in lines:
        print(f"{part:<40} {cells!s:>7} {value:9.2f}")
    print(f"{'sum':<40} {'':>7} {whole:9.2f}")
    if args.total is not None and abs(whole - args.total) > 0.01 * args.total:
        fail(f"the parts add up to {whole:.2f} mW, not the run's {args.total:.2f} mW")


if __name__ == "__main__":
    main()
