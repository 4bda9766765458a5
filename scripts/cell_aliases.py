#!/usr/bin/env python3
"""Simulation models for the LVT and SLVT cells of a netlist, as wrappers of the kit's RVT models."""

import argparse
import glob
import os
import re
import sys

# The kit ships behavioural models of its RVT cells only. Every threshold has the same
# function, so each LVT or SLVT cell that a netlist uses becomes a wrapper of its RVT twin.
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s+\S+\s*\(", re.M)


def model_ports(models):
    """Port names of every RVT model, in the order of their declaration"""
    ports = {}
    for path in sorted(glob.glob(os.path.join(models, "*.v"))):
        text = open(path).read()
        for name, header, body in re.findall(r"^module\s+(\w+)_ASAP7_75t_R\s*\((.*?)\);(.*?)^endmodule",
                                             text, re.M | re.S):
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports[name] = [(port.strip(), directions.get(port.strip())) for port in header.split(",")]
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    ports = model_ports(arguments.models)
    if not ports:
        sys.exit(f"cell_aliases: no RVT cell model in {arguments.models}")
    used = set()
    for path in arguments.netlists:
        used |= set(CELL.findall(open(path).read()))

    lines = ["`timescale 1ns/1ps", ""]
    for name, threshold in sorted(used):
        if name not in ports:
            sys.exit(f"cell_aliases: no RVT model for {name}_ASAP7_75t_{threshold}")
        pins = ports[name]
        if any(direction is None for _, direction in pins):
            sys.exit(f"cell_aliases: the model of {name}_ASAP7_75t_R declares no direction for some port")
        lines.append(f"module {name}_ASAP7_75t_{threshold} ({', '.join(pin for pin, _ in pins)});")
        for pin, direction in pins:
            lines.append(f"  {direction} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin, _ in pins)
        lines.append(f"  {name}_ASAP7_75t_R rvt ({connections});")
        lines.append("endmodule")
        lines.append("")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))
    print(f"cell_aliases: {len(used)} LVT and SLVT cells wrapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
