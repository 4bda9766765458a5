#!/usr/bin/env python3
"""Scan chain lengths and inversions of a placed or routed layout, for the shift simulation."""

import argparse
import os
import re
import sys

from layout import BANK_OF, Layout, fail

CHECK = "scan_chains"
# Repeaters that a scan path may pass through, and which of them invert
REPEATERS = re.compile(r"(BUF|INV|HB|CKINV)")
INVERTERS = re.compile(r"(INV|CKINV)")


def scan_ports(layout, direction):
    found = [int(name[len(direction) + 6:-1]) for name in layout.pins
             if re.fullmatch(rf"scan_{direction}\[\d+\]", name)]
    return sorted(found)


def trace(layout, chain, bank_chains):
    """The length of one chain, and whether scan_out shows the inverse of scan_in.
    A bank on the way counts with the length and inversion of its own chain."""
    # A spare scan flop is in a chain once a metal-only change has taken its scan input off
    # its cluster's tie.
    flops = {name for name, part in layout.components.items()
             if part["master"].startswith("SDFH")
             and not (name.startswith("spare") and layout.net_of[name].get("SI", "").startswith("spare_tie"))}
    banks = {name for name, part in layout.components.items() if part["master"] == BANK_OF.get(layout.design)}
    end = ("PIN", f"scan_out[{chain}]")

    def loads(net):
        """Scan loads behind a net, through repeaters, each with the inversion on the way"""
        found, waiting, visited = [], [(net, False)], set()
        while waiting:
            net, inverted = waiting.pop()
            visited.add(net)
            for owner, pin in layout.nets.get(net, []):
                master = layout.components.get(owner, {}).get("master", "")
                if (owner, pin) == end:
                    found.append(("end", None, inverted))
                elif owner in flops and pin == "SI":
                    found.append(("flop", owner, inverted))
                elif owner in banks and pin.startswith("scan_in["):
                    found.append(("bank", (owner, int(pin[8:-1])), inverted))
                elif pin == "A" and REPEATERS.match(master):
                    following = layout.net_of[owner].get("Y")
                    if following and following not in visited:
                        waiting.append((following, inverted ^ bool(INVERTERS.match(master))))
        return found

    net = layout.net_of["PIN"].get(f"scan_in[{chain}]")
    length, inverted, seen = 0, False, set()
    while True:
        steps = loads(net) if net else []
        if len(steps) != 1:
            fail(CHECK, f"chain {chain} branches or stops after {length} flops at net {net}: {steps}")
        kind, step, flipped = steps[0]
        inverted ^= flipped
        if kind == "end":
            return length, inverted
        if step in seen:
            fail(CHECK, f"chain {chain} meets {step} a second time")
        seen.add(step)
        if kind == "flop":
            length += 1
            inverted = not inverted
            net = layout.net_of[step].get("QN")
        else:
            owner, inner = step
            if inner not in bank_chains:
                fail(CHECK, f"chain {chain} enters {owner} chain {inner}, and no bank layout was given")
            length += bank_chains[inner][0]
            inverted ^= bank_chains[inner][1]
            net = layout.net_of[owner].get(f"scan_out[{inner}]")


def chains_of(def_file, bank_chains=None):
    layout = Layout(def_file)
    inputs, outputs = scan_ports(layout, "in"), scan_ports(layout, "out")
    if not inputs or inputs != outputs:
        fail(CHECK, f"{def_file}: scan inputs {inputs} and outputs {outputs} do not pair")
    return layout.design, {chain: trace(layout, chain, bank_chains or {}) for chain in inputs}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bank-def", help="the bank's layout, for chains that pass through the banks")
    parser.add_argument("--out", required=True, help="SystemVerilog include with the chain table")
    arguments = parser.parse_args()
    for path in filter(None, (arguments.def_file, arguments.bank_def)):
        if not os.path.isfile(path):
            fail(CHECK, f"there is no file {path}")

    bank, bank_chains = chains_of(arguments.bank_def) if arguments.bank_def else (None, {})
    design, chains = chains_of(arguments.def_file, bank_chains)
    if bank and bank != BANK_OF.get(design):
        fail(CHECK, f"{arguments.bank_def} holds {bank}, not the bank of {design}")
    count = max(chains) + 1
    if sorted(chains) != list(range(count)):
        fail(CHECK, f"chains {sorted(chains)} are not numbered from 0")
    lengths = [chains[chain][0] for chain in range(count)]
    inversions = [int(chains[chain][1]) for chain in range(count)]
    if min(lengths) == 0:
        fail(CHECK, f"chain {lengths.index(0)} holds no flop")

    with open(arguments.out, "w") as table:
        table.write(f"// Scan chains of {design}, traced in {arguments.def_file}\n")
        table.write(f"localparam int CHAINS = {count};\n")
        table.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        table.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")
        table.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
    for chain in range(count):
        print(f"{CHECK}: {design} chain {chain}: {lengths[chain]} flops, "
              f"{'inverted' if inversions[chain] else 'not inverted'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
