#!/usr/bin/env python3
# Usage: power_hooks.py OUTPUT.vh TOP.v CHANNEL.v

import glob
import os
import re
import sys

from cell_alias import MODEL_DIR, RVT_SUFFIX

CHANNELS = 8
CLAMP_BITS = 47   # cmd, req_credit, idle, self_refresh
SCAN_BITS = 4
SRAM_CELL = "fakeregfile_128x64"
SRAM_WORDS = 128

INSTANCE = re.compile(r"^\s*(\w+?)(_ASAP7_75t_(?:L|SL|R))\s+(\\\S+|\w+)\s*\(")
SRAM_INSTANCE = re.compile(r"^\s*" + SRAM_CELL + r"\s+(\\\S+|\w+)\s*\(")
CLAMP = re.compile(r"^\\u_cmd_(\d+)\.u_(scan_)?clamp\.g_bit\[(\d+)\]\.u_and$")


def reference(name):
    # An escaped name in a hierarchical path ends at a space.
    return name + " " if name.startswith("\\") else name


def state_cells():
    # Every kit cell that holds state has a timing-check notifier, and an edge on it sets the
    # state unknown.
    cells = set()
    for path in sorted(glob.glob(os.path.join(MODEL_DIR, "asap7sc7p5t_*_RVT_*.v"))):
        with open(path) as models:
            text = models.read()
        for match in re.finditer(r"^module\s+(\w+)" + RVT_SUFFIX + r"\s*\(.*?^endmodule", text, re.M | re.S):
            if re.search(r"^\s*reg\s+notifier\s*;", match.group(0), re.M):
                cells.add(match.group(1))
    if not cells:
        sys.exit(f"no cell with a notifier under {MODEL_DIR}")
    return cells


def clamps(top):
    found = {}
    with open(top) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match:
                continue
            clamp = CLAMP.match(match.group(3))
            if clamp:
                channel, scan, bit = int(clamp.group(1)), clamp.group(2), int(clamp.group(3))
                index = CLAMP_BITS + bit if scan else bit
                found[(channel, index)] = match.group(3)
    expected = {(channel, index) for channel in range(CHANNELS) for index in range(CLAMP_BITS + SCAN_BITS)}
    missing = sorted(expected - set(found))
    if missing:
        sys.exit(f"{len(missing)} clamps missing in {top}, first channel {missing[0][0]} bit {missing[0][1]}")
    return found


def state_elements(channel_netlist, cells):
    flops = []
    srams = []
    with open(channel_netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) in cells:
                model = "" if match.group(2) == RVT_SUFFIX else ".model"
                flops.append(reference(match.group(3)) + model)
                continue
            match = SRAM_INSTANCE.match(line)
            if match:
                srams.append(reference(match.group(1)))
    if not flops or not srams:
        sys.exit(f"{len(flops)} flops and {len(srams)} SRAMs found in {channel_netlist}")
    return flops, srams


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: power_hooks.py OUTPUT.vh TOP.v CHANNEL.v")
    output, top, channel_netlist = sys.argv[1:]
    found = clamps(top)
    flops, srams = state_elements(channel_netlist, state_cells())

    lines = [f"// Written by scripts/xsim/power_hooks.py from {top} and {channel_netlist}.", ""]

    # CLAMP OUTPUTS
    lines.append(f"localparam int CLAMP_BITS = {CLAMP_BITS + SCAN_BITS};")
    lines.append(f"wire [{CLAMP_BITS + SCAN_BITS - 1}:0] clamp_out [0:{CHANNELS - 1}];")
    for channel in range(CHANNELS):
        bits = [f"dut.{reference(found[(channel, index)])}.Y" for index in reversed(range(CLAMP_BITS + SCAN_BITS))]
        lines.append(f"assign clamp_out[{channel}] = {{" + ",\n  ".join(bits) + "};")
    lines.append("")

    # PARTITION STATE
    lines.append(f"localparam int STATE_ELEMENTS = {len(flops)};")
    lines.append(f"localparam int STATE_SRAMS = {len(srams)};")
    lines.append("task automatic lose_partition_state(input logic notifier);")
    lines.append("  integer address;")
    lines.append("  begin")
    for channel in range(CHANNELS):
        scope = f"dut.u_chan_{channel}."
        for flop in flops:
            lines.append(f"    {scope}{flop}.notifier = notifier;")
        for sram in srams:
            lines.append(f"    {scope}{sram}.rdata_out = 64'bx;")
            lines.append(f"    for (address = 0; address < {SRAM_WORDS}; address = address + 1)")
            lines.append(f"      {scope}{sram}.mem[address] = 64'bx;")
    lines.append("  end")
    lines.append("endtask")

    with open(output, "w") as hooks:
        hooks.write("\n".join(lines) + "\n")
    print(f"{len(found)} clamp outputs and {len(flops)} flops and {len(srams)} SRAMs per partition written to {output}")


if __name__ == "__main__":
    main()
