"""Estimated against extracted wire capacitance, by net type, for two tables of
nets.tcl (the platform's layer values and the fitted ones). Fails on a table it cannot read."""
import csv
import statistics
import sys


def read(path):
    nets = {}
    with open(path) as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            try:
                nets[row["net"]] = (row["type"], float(row["estimate_res"]), float(row["estimate_cap"]),
                                    float(row["extracted_res"]), float(row["extracted_cap"]))
            except (KeyError, TypeError, ValueError):
                sys.exit(f"{path}: unreadable row {reader.line_num}")
    if not nets:
        sys.exit(f"{path}: no net")
    return nets


before, after = read(sys.argv[1]), read(sys.argv[2])
if before.keys() != after.keys():
    sys.exit("the two tables list different nets")
print(f"\n{'type':7} {'table':9} {'C ratio median':>15} {'C ratio p10-p90':>16} {'C ratio total':>14}")
for kind in ("signal", "clock"):
    for label, nets in (("platform", before), ("fitted", after)):
        caps = sorted(e[2] / e[4] for e in nets.values() if e[0] == kind and e[4] > 0)
        total = sum(e[2] for e in nets.values() if e[0] == kind) / sum(e[4] for e in nets.values() if e[0] == kind)
        if not caps:
            sys.exit(f"no {kind} net with extracted wire")
        low, high = caps[len(caps) // 10], caps[(9 * len(caps)) // 10]
        print(f"{kind:7} {label:9} {statistics.median(caps):15.3f} {low:7.3f}-{high:<8.3f} {total:14.3f}")
