"""LEF and DEF reading for the layout checks."""

import os
import re
import sys
from collections import defaultdict

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}

# Levels of both revisions: each top with the bank it holds eight of, and the base level that a
# derivative level follows wherever it has no plan or script of its own
BANK_OF = {"euphrates_pct": "pct_bank", "euphrates_pct_s256": "pct_bank_s256"}
BASE_LEVEL = {"pct_bank_s256": "pct_bank", "euphrates_pct_s256": "euphrates_pct"}


def base_level(level):
    return BASE_LEVEL.get(level, level)


def flow_script(level, stage):
    """A level's own script of a stage, else the base level's."""
    own = f"flow/{level}/{stage}.tcl"
    return own if os.path.isfile(own) else f"flow/{base_level(level)}/{stage}.tcl"


def fail(check, text):
    sys.exit(f"{check}: cannot run: {text}")


def read_lef_sizes(paths):
    """Width, height and class of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            sizes[name] = (float(size[1]), float(size[2]), kind[1] if kind else "")
    return sizes


class Layout:
    """The parts of a placed DEF that the checks read. Names lose their escapes."""

    def __init__(self, path):
        text = open(path).read()
        self.design = re.search(r"^DESIGN (\S+) ;", text, re.M)[1]
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        self.die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

        # Instances
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
        self.components = {}
        for name, master, status, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)(?:\s+\+ SOURCE \w+)?\s+\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", section, re.M):
            self.components[name.replace("\\", "")] = {"master": master, "status": status, "orient": orient,
                                                        "x": float(x) / units, "y": float(y) / units}
        self.unplaced = len(re.findall(r"^\s*- ", section, re.M)) - len(self.components)

        # Ports
        self.pins = {}
        block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)[1]
        for entry in block.split(";\n"):
            name = re.search(r"- (\S+)", entry)
            layer = re.search(r"\+ LAYER (\S+)", entry)
            where = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
            direction = re.search(r"\+ DIRECTION (\w+)", entry)
            if name and where:
                self.pins[name[1].replace("\\", "")] = {
                    "layer": layer[1] if layer else "", "x": float(where[1]) / units, "y": float(where[2]) / units,
                    "direction": direction[1] if direction else "", "supply": "USE POWER" in entry or "USE GROUND" in entry}

        # Signal nets as (instance, pin) pairs, ports as ("PIN", port)
        self.nets = {}
        block = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
        for entry in (block[1] if block else "").split(";\n"):
            name = re.search(r"- (\S+)", entry)
            if name:
                self.nets[name[1].replace("\\", "")] = [(owner.replace("\\", ""), pin.replace("\\", ""))
                                                        for owner, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
        special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", special[1])) if special else set()
        self.signal_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", block[1])) if block else set()

        self.net_of = defaultdict(dict)
        for net, terms in self.nets.items():
            for owner, pin in terms:
                self.net_of[owner][pin] = net

    def driver(self, net):
        """The output pin or input port that drives a net, or None."""
        for owner, pin in self.nets.get(net, []):
            if owner == "PIN":
                if self.pins.get(pin, {}).get("direction") == "INPUT":
                    return owner, pin
            elif pin in OUTPUTS:
                return owner, pin
        return None

    def box(self, name, sizes):
        """An instance's outline in microns, turned with its orientation."""
        component = self.components[name]
        width, height, _ = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height
