#!/usr/bin/env python3
"""Traces the scan chains of a placed bank or top of either revision and holds them to the plan."""

import argparse
import glob
import json
import os
import re
import sys

from layout import BANK_OF, Layout, base_level, fail

# Chains as the interface specification numbers them. At the top, chains 2k and 2k+1 are
# bank k's own, and the top's flops take the rest, by clock.
PLAN = {
    "pct_bank": {"chains": 2, "clocks": {0: "clk", 1: "clk"}, "balanced": [0, 1]},
    "euphrates_pct": {"chains": 19, "bank_chains": 16, "clocks": {16: "clk", 17: "clk", 18: "reg_clk"},
                      "balanced": [16, 17]},
}
SYNCHRONIZERS = {"pct_sync2": "handshake", "pct_reset_sync": "reset"}
REPEATERS = re.compile(r"(BUF|INV|HB|CKINV)")
FLOPS = re.compile(r"(DFF|SDF|ASYNC)")
CHECK = "check_scan"


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def preprocess(path, folders, defines, depth=0):
    """A file's text with its includes read in and its one-line macros put in place. The
    revisions share their bodies through includes, and name the bank module by a macro."""
    lines = []
    for line in strip_comments(open(path).read()).splitlines():
        directive = re.match(r"\s*`(define|undef|include)\s+(\S+)\s*(.*)$", line)
        if directive and directive[1] == "define":
            defines[directive[2]] = directive[3].strip()
        elif directive and directive[1] == "undef":
            defines.pop(directive[2], None)
        elif directive:
            name = directive[2].strip('"')
            found = [os.path.join(folder, name) for folder in [os.path.dirname(path)] + folders
                     if os.path.isfile(os.path.join(folder, name))]
            if not found or depth > 8:
                fail(CHECK, f"{path} includes {name}, which is in none of {[os.path.dirname(path)] + folders}")
            lines.append(preprocess(found[0], folders, defines, depth + 1))
        else:
            lines.append(re.sub(r"`(\w+)", lambda use: defines.get(use[1], use[0]), line))
    return "\n".join(lines)


def synchronizer_instances(design_file):
    """Instance paths of the synchronizer wrappers below the top, from the design's RTL. A
    generate loop's label stands as label[*]."""
    design = json.load(open(design_file))
    files = sorted({path for pattern in design["files"] for path in glob.glob(pattern)})
    if not files:
        fail(CHECK, f"{design_file} names no RTL file that exists")
    defines = {}
    text = "\n".join(preprocess(path, design.get("inc", []), defines) for path in files)
    modules = dict(re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S))
    events = re.compile(r"\bfor\s*\(|\bbegin\b(?:\s*:\s*(\w+))?|\bend\b|"
                        r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(")
    children = {}
    for name, body in modules.items():
        found, scopes, loop = [], [], False
        for event in events.finditer(body):
            word = event[0]
            if word.startswith("for"):
                loop = True
            elif word.startswith("begin"):
                scopes.append(f"{event[1]}[*]" if event[1] and loop else event[1])
                loop = False
            elif word == "end":
                if scopes:
                    scopes.pop()
            elif event[2] in modules:
                found.append((event[2], ".".join([scope for scope in scopes if scope] + [event[3]])))
        children[name] = found

    def walk(module, prefix):
        for child, name in children.get(module, []):
            yield prefix + name, child
            yield from walk(child, prefix + name + ".")

    if design["top"] not in modules:
        fail(CHECK, f"the RTL holds no module {design['top']}")
    return [(path, SYNCHRONIZERS[module]) for path, module in walk(design["top"], "") if module in SYNCHRONIZERS]


def prefix_pattern(path):
    return re.compile(re.escape(path).replace(r"\[\*\]", r"\[\d+\]") + r"\.")


def trace_chains(layout, chains):
    """Each chain from scan_in[i] to scan_out[i], as a list of ("flop", name) and
    ("bank", instance, chain) steps, with the faults met on the way."""
    flops = {name for name, part in layout.components.items()
             if part["master"].startswith("SDFH") and not name.startswith("spare")}
    banks = {name for name, part in layout.components.items() if part["master"] == BANK_OF.get(layout.design)}

    def loads(net):
        found, waiting, visited = set(), [net], set()
        while waiting:
            net = waiting.pop()
            visited.add(net)
            for owner, pin in layout.nets.get(net, []):
                if owner == "PIN":
                    if pin.startswith("scan_out["):
                        found.add(("port", pin))
                elif pin == "SI" and owner in flops:
                    found.add(("flop", owner))
                elif owner in banks and pin.startswith("scan_in["):
                    found.add(("bank", owner, int(pin[8:-1])))
                elif pin == "A" and REPEATERS.match(layout.components.get(owner, {}).get("master", "")):
                    following = layout.net_of[owner].get("Y")
                    if following and following not in visited:
                        waiting.append(following)
        return found

    faults, traced, seen = [], [], set()
    for chain in range(chains):
        steps, end = [], ("port", f"scan_out[{chain}]")
        net = layout.net_of["PIN"].get(f"scan_in[{chain}]")
        while True:
            found = loads(net) if net else set()
            if found == {end}:
                break
            if len(found) != 1:
                faults.append(f"chain {chain} ends after {len(steps)} steps at {sorted(found) or 'nothing'}, "
                              f"not at scan_out[{chain}]")
                break
            step = found.pop()
            if step in seen or step[0] == "port":
                faults.append(f"chain {chain} meets {step[1]} a second time or leaves by it")
                break
            seen.add(step)
            steps.append(step)
            net = layout.net_of[step[1]].get("QN" if step[0] == "flop" else f"scan_out[{step[2]}]")
        traced.append(steps)
    return traced, faults, flops


def clock_of(layout, flop):
    """The clock port behind a flop, through buffers, inverters and clock gates."""
    net = layout.net_of[flop].get("CLK")
    for _ in range(64):
        source = layout.driver(net) if net else None
        if source is None:
            return None
        owner, pin = source
        if owner == "PIN":
            return pin
        master = layout.components[owner]["master"]
        if master.startswith("ICG"):
            net = layout.net_of[owner].get("CLK")
        elif REPEATERS.match(master):
            net = layout.net_of[owner].get("A")
        else:
            return None
    return None


def enable_of(layout, flop):
    net = layout.net_of[flop].get("SE")
    for _ in range(64):
        source = layout.driver(net) if net else None
        if source is None:
            return None
        owner, pin = source
        if owner == "PIN":
            return pin
        if not REPEATERS.match(layout.components[owner]["master"]):
            return None
        net = layout.net_of[owner].get("A")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", help="design description; default designs/NAME.json")
    parser.add_argument("--bank-def", help="the placed bank, for the whole length of its chains at the top")
    arguments = parser.parse_args()
    for path in filter(None, (arguments.def_file, arguments.bank_def)):
        if not os.path.isfile(path):
            fail(CHECK, f"there is no file {path}")
    layout = Layout(arguments.def_file)
    if base_level(layout.design) not in PLAN:
        fail(CHECK, f"no scan plan for {layout.design}")
    plan = PLAN[base_level(layout.design)]
    design_file = arguments.design or f"designs/{layout.design}.json"
    if not os.path.isfile(design_file):
        fail(CHECK, f"there is no file {design_file}")
    faults, notes = [], []

    # Chain ports
    ports = sorted(name for name in layout.pins if re.fullmatch(r"scan_(in|out)\[\d+\]", name))
    if len(ports) != 2 * plan["chains"]:
        faults.append(f"{len(ports)} scan ports, not {plan['chains']} inputs and as many outputs")
    traced, chain_faults, flops = trace_chains(layout, plan["chains"])
    faults += chain_faults
    on_chain = {step[1]: chain for chain, steps in enumerate(traced) for step in steps if step[0] == "flop"}
    if not on_chain and not any(traced):
        faults.append(f"no chain is stitched ({len(flops)} scan flops)")

    # Chains through the banks, in bank order
    banks = sorted((name for name, part in layout.components.items() if part["master"] == BANK_OF.get(layout.design)),
                   key=lambda name: [int(v) if v.isdigit() else v for v in re.split(r"(\d+)", name)])
    bank_lengths = {}
    if arguments.bank_def:
        bank_layout = Layout(arguments.bank_def)
        if bank_layout.design != BANK_OF.get(layout.design):
            faults.append(f"bank: {arguments.bank_def} holds {bank_layout.design}, not the bank of {layout.design}")
        bank_traced, bank_faults, _ = trace_chains(bank_layout, PLAN["pct_bank"]["chains"])
        faults += [f"bank: {fault}" for fault in bank_faults]
        bank_lengths = {chain: len(steps) for chain, steps in enumerate(bank_traced)}
    for chain in range(plan.get("bank_chains", 0)):
        wanted = [("bank", banks[chain // 2], chain % 2)] if chain // 2 < len(banks) else []
        if traced[chain] != wanted:
            faults.append(f"chain {chain} is {traced[chain][:3]}..., not chain {chain % 2} of bank {chain // 2} alone")

    # Lengths and clocks of the chains of flops
    lengths = {chain: len(traced[chain]) for chain in plan["clocks"]}
    balanced = [lengths[chain] for chain in plan["balanced"]]
    if max(balanced) - min(balanced) > 1:
        faults.append(f"chains {plan['balanced']} of {balanced} flops are not balanced")
    for chain, clock in plan["clocks"].items():
        others = sorted({str(clock_of(layout, step[1])) for step in traced[chain]} - {clock})
        if others:
            faults.append(f"chain {chain} holds flops clocked by {', '.join(others)}, not only {clock}")
    missing = flops - set(on_chain)
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    enables = sorted(name for name in flops if enable_of(layout, name) != "scan_en")
    if enables:
        faults.append(f"{len(enables)} scan flops take SE from elsewhere than scan_en, such as {enables[0]}")

    # Synchronizers: reset ones on no chain, and none at a chain's end
    synchronizers = synchronizer_instances(design_file)
    for path, kind in synchronizers:
        pattern = prefix_pattern(path)
        members = [name for name, part in layout.components.items()
                   if pattern.match(name) and FLOPS.match(part["master"])]
        if not members:
            faults.append(f"the {kind} synchronizer {path} has no flop in the layout")
        chained = [name for name in members if name in on_chain]
        if kind == "reset" and chained:
            faults.append(f"reset synchronizer flop {chained[0]} is on chain {on_chain[chained[0]]}")
        for name in chained:
            if traced[on_chain[name]][-1] == ("flop", name):
                faults.append(f"chain {on_chain[name]} ends on synchronizer flop {name}")
        notes.append(f"{kind} synchronizer {path}: {len(chained)} of {len(members)} flops on chains")

    for chain, steps in enumerate(traced):
        flop_count = sum(step[0] == "flop" for step in steps)
        through = [f"{step[1]} chain {step[2]} ({bank_lengths.get(step[2], '?')} flops)" for step in steps if step[0] == "bank"]
        last = steps[-1][1] if steps else "nothing"
        notes.append(f"chain {chain}: {flop_count} flops{', through ' + ', '.join(through) if through else ''}, ends on {last}")
    for note in notes:
        print(f"{CHECK}: {note}")
    for fault in faults:
        print(f"{CHECK}: FAIL {fault}")
    print(f"{CHECK}: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
