#!/usr/bin/env python3
# Usage: cell_alias.py OUTPUT.v NETLIST.v [NETLIST.v ...]

import glob
import os
import re
import sys

# The kit models RVT cells only. An LVT or SLVT cell has the same pins and function, so each
# alias instantiates the RVT model of its name.
MODEL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
ALIAS_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")
RVT_SUFFIX = "_ASAP7_75t_R"

# A flop's output is delayed by 10 ps. Every other cell has zero delay, so without this a flop
# behind a clock gate, whose edge comes some delta cycles after its neighbour's, would take the
# neighbour's new value and a scan chain would lose a bit.
FLOP_PATTERN = re.compile(r"^(DFF|SDF)")
FLOP_DELAY = "0.01"

# Tap, fill and decap cells have no signal pins and no function.
PHYSICAL_PATTERN = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def used_cells(paths):
    cells = set()
    pattern = re.compile(r"^\s*([A-Za-z0-9]+)(" + "|".join(ALIAS_SUFFIXES) + r")\s")
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                match = pattern.match(line)
                if match:
                    cells.add((match.group(1), match.group(2)))
    return cells


def kit_ports():
    ports = {}
    model_files = sorted(glob.glob(os.path.join(MODEL_DIR, "asap7sc7p5t_*_RVT_*.v")))
    if not model_files:
        sys.exit(f"no RVT cell models under {MODEL_DIR}")
    for path in model_files:
        with open(path) as models:
            text = models.read()
        for match in re.finditer(r"^module\s+(\w+)" + RVT_SUFFIX + r"\s*\(([^)]*)\);(.*?)^endmodule",
                                 text, re.M | re.S):
            name, order, body = match.groups()
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports[name] = [(port.strip(), directions[port.strip()]) for port in order.split(",")]
    return ports


def alias(name, suffix, ports):
    order = ", ".join(port for port, _ in ports)
    lines = [f"module {name}{suffix} ({order});"]
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    delayed = FLOP_PATTERN.match(name) is not None
    connections = []
    for port, direction in ports:
        if delayed and direction == "output":
            lines.append(f"  wire {port}_model;")
            connections.append(f".{port}({port}_model)")
        else:
            connections.append(f".{port}({port})")
    lines.append(f"  {name}{RVT_SUFFIX} model ({', '.join(connections)});")
    if delayed:
        for port, direction in ports:
            if direction == "output":
                lines.append(f"  assign #{FLOP_DELAY} {port} = {port}_model;")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_alias.py OUTPUT.v NETLIST.v [NETLIST.v ...]")
    output, netlists = sys.argv[1], sys.argv[2:]
    cells = used_cells(netlists)
    if not cells:
        sys.exit("no LVT or SLVT cells found in " + " ".join(netlists))
    ports = kit_ports()
    physical = {(name, suffix) for name, suffix in cells if PHYSICAL_PATTERN.match(name)}
    missing = sorted(name + suffix for name, suffix in cells - physical if name not in ports)
    if missing:
        sys.exit("no kit model for " + ", ".join(missing))
    with open(output, "w") as library:
        library.write("`timescale 1ns/1ps\n\n")
        for name, suffix in sorted(cells - physical):
            library.write(alias(name, suffix, ports[name]) + "\n\n")
        for name, suffix in sorted(physical):
            library.write(f"module {name}{suffix};\nendmodule\n\n")
    print(f"{len(cells) - len(physical)} cell aliases and {len(physical)} empty physical cells written to {output}")


if __name__ == "__main__":
    main()
