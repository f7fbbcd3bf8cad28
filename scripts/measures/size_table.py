import json
import re
import sys
from pathlib import Path

out = Path(sys.argv[1])
flow_stat = {"mcs_channel": Path(sys.argv[2]), "habanera_mcs": Path(sys.argv[3])}
problems = []

# UNIT GROUPS
# Instance names below each level's top, as regular expressions, in the order of the tables.
groups = {
    "mcs_channel": [
        ("Row-group table", r"u_table"),
        ("Entry store control", r"u_store"),
        ("Column and row pickers", r"u_(col|row)_pick"),
        ("Bank state and timers", r"u_banks"),
        ("Refresh", r"u_refresh"),
        ("Ingress", r"u_ingress"),
        ("Command out", r"u_cmd_out"),
        ("Phase control", r"u_phase"),
        ("Rest: configuration registers, channel mode", r".*"),
    ],
    "habanera_mcs": [
        ("Port ingress (4)", r"g_port\[\d\]\.u_ingress"),
        ("Crossbar", r"u_crossbar"),
        ("Command paths with clamps (8)", r"u_cmd_\d"),
        ("Register file", r"u_regfile"),
        ("APB slave and bridge", r"u_apb_(slave|bridge)"),
        ("Power sequencer", r"u_power_seq"),
        ("Rest: synchronizers, partition clock gates", r".*"),
    ],
}


def group_of(level, instance):
    for name, pattern in groups[level]:
        if re.fullmatch(pattern, instance):
            return name
    raise ValueError(instance)


def read_stat(level):
    text = (out / f"{level}_stat.json").read_text()
    return json.loads(text[text.index("{"):])["modules"]


def is_leaf(cell_type):
    return "_ASAP7_75t_" in cell_type or cell_type.startswith("fakeregfile_")


def is_flop(cell_type):
    return cell_type.startswith(("DFF", "SDF"))


def read_pairs(path):
    pairs = {}
    for line in path.read_text().splitlines():
        key, value = line.rsplit(" ", 1)
        pairs[key] = int(value)
    return pairs


def table(header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[k]).ljust(widths[k]) for k in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[k]).ljust(widths[k]) if k == 0 else str(row[k]).rjust(widths[k])
                               for k in range(len(row))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


# SYNTHESIZED CELLS BY UNIT
flat_totals = {}
for level in ("mcs_channel", "habanera_mcs"):
    modules = read_stat(level)
    cells = {}
    flops = {}
    macros = 0
    for module, data in modules.items():
        module = module.lstrip("\\")
        if module == "mcs_channel" and level == "habanera_mcs":
            continue
        instance = module.split("$", 1)[1][len(level) + 1:] if "$" in module else ""
        name = group_of(level, instance)
        for cell_type, count in data.get("num_cells_by_type", {}).items():
            cell_type = cell_type.lstrip("\\")
            if cell_type.startswith("fakeregfile_"):
                macros += count
            elif is_leaf(cell_type):
                cells[name] = cells.get(name, 0) + count
                if is_flop(cell_type):
                    flops[name] = flops.get(name, 0) + count
    total = sum(cells.values())
    rows = []
    for name, _ in groups[level]:
        rows.append([name, number(flops.get(name, 0)), number(cells.get(name, 0)),
                     f"{100 * cells.get(name, 0) / total:.1f}%"])
    rows.append(["Total", number(sum(flops.values())), number(total), "100.0%"])
    if macros:
        rows.append(["SRAM macros", "", number(macros), ""])
    print(f"{level}: standard cells by unit, synthesized with the unit boundaries kept\n")
    print(table(["Unit", "Flops", "Cells", "Share"], rows))
    print()

# CELLS BY ORIGIN AND STAGE
labels = [
    ("synthesis_logic", "Logic from synthesis (without its buffers)"),
    ("synthesis_flop", "Flops, scan flops after the scan stage"),
    ("synthesis_clock_gate", "Clock gates from the RTL"),
    ("synthesis_buffer", "Buffers from synthesis"),
    ("tie", "Tie cells"),
    ("scan_gate", "Scan-out gates"),
    ("placement_buffer", "Buffers of timing-driven global placement"),
    ("port_buffer", "Port buffers"),
    ("electrical_repair", "Slew, capacitance and wire repair"),
    ("clock_tree", "Clock tree buffers and dummy loads"),
    ("hold_repair", "Hold buffers"),
    ("setup_repair", "Setup repair buffers"),
]
stages = {
    "mcs_channel": ["5_global_place", "6_place", "7_cts", "8_global_route", "10_final"],
    "habanera_mcs": ["6_place", "7_cts", "8_global_route", "10_final"],
}
def read_flow_stat(path):
    """The flow's own synthesis report, by origin as the databases count it."""
    counts = {}
    section = path.read_text().split("=== design hierarchy ===")[0]
    for match in re.finditer(r"^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+)$", section, re.M):
        number_of, cell_type = int(match.group(1)), match.group(2)
        if cell_type.startswith(("DFF", "SDF")):
            key = "synthesis_flop"
        elif cell_type.startswith("ICG"):
            key = "synthesis_clock_gate"
        elif cell_type.startswith("TIE"):
            key = "tie"
        elif cell_type.startswith("BUF"):
            key = "synthesis_buffer"
        else:
            key = "synthesis_logic"
        counts[key] = counts.get(key, 0) + number_of
    if not counts:
        problems.append(f"{path}: no cells read")
    return counts


for level, names in stages.items():
    counts = {stage: read_pairs(out / f"{level}.{stage}.origin") for stage in names}
    counts = {"1_synth": read_flow_stat(flow_stat[level]), **counts}
    names = ["1_synth"] + names
    known = {key for key, _ in labels} | {"sram"}
    for stage, origin in counts.items():
        for key in origin:
            if key not in known:
                problems.append(f"{level} {stage}: origin {key} has no row")
    rows = []
    for key, label in labels:
        values = [counts[stage].get(key, 0) for stage in names]
        if any(values):
            rows.append([label] + [number(value) for value in values])
    rows.append(["Total"] + [number(sum(value for key, value in counts[stage].items() if key != "sram"))
                             for stage in names])
    print(f"{level}: placed cells by origin (no taps, fill, SRAMs or partitions)\n")
    print(table(["Origin"] + names, rows))
    print()

for problem in problems:
    print(problem, file=sys.stderr)
sys.exit(1 if problems else 0)
