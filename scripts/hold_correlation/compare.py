"""Joins the hold reports of the top's global-route and routed databases (run.sh).

For each of the worst routed endpoints it prints the slack in both, and splits the change into
the launching clock's arrival (the register's clock pin, or the reference pin of an input's
budget), the capturing clock's arrival and the data path's delay. Then it prints how the slack of
every endpoint below the limit moved. Fails on a report it cannot read.
"""
import argparse
import re
import statistics
import sys

LINE = re.compile(r"^\s*(?:[-\d.]+\s+){2,4}(-?[\d.]+)\s+[v^]\s+(\S+)")


def read_tsv(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            end, start, slack = line.rstrip("\n").split("\t")
            table[end] = (start, float(slack))
    if not table:
        sys.exit(f"{path}: no endpoint")
    return table


def split_path(lines):
    """Launch clock arrival, data arrival, capture clock arrival and slack of one path."""
    text = "\n".join(lines)
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack", text, re.M)
    arrival = re.search(r"^\s*(-?[\d.]+)\s+data arrival time", text, re.M)
    if not (start and slack and arrival):
        raise ValueError("path without startpoint, arrival or slack")
    start = start.group(1)
    first_half = text[:arrival.start()].splitlines()
    second_half = text[arrival.end():].splitlines()
    launch = None
    previous = None
    for line in first_half:
        if "input external delay" in line:
            launch = previous
            break
        match = LINE.match(line)
        if match:
            previous = float(match.group(1))
            if match.group(2) == f"{start}/CLK":
                launch = previous
                break
    capture = None
    for line in second_half:
        if "clock uncertainty" in line or "library hold time" in line:
            break
        match = LINE.match(line)
        if match:
            capture = float(match.group(1))
    if launch is None or capture is None:
        raise ValueError(f"no clock arrival read on the path from {start}")
    return launch, float(arrival.group(1)), capture, float(slack.group(1))


def read_rpt(path):
    paths = {}
    with open(path) as handle:
        blocks = handle.read().split("@@ENDPOINT ")[1:]
    for block in blocks:
        end, _, body = block.partition("\n")
        try:
            paths[end] = split_path(body.splitlines())
        except ValueError as error:
            sys.exit(f"{path}: {end}: {error}")
    if not paths:
        sys.exit(f"{path}: no path")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--global-route", required=True, help="prefix of the global-route reports")
    parser.add_argument("--route", required=True, help="prefix of the routed reports")
    args = parser.parse_args()
    grt, rte = read_tsv(args.global_route + ".tsv"), read_tsv(args.route + ".tsv")
    grt_paths, rte_paths = read_rpt(args.global_route + ".rpt"), read_rpt(args.route + ".rpt")
    if set(grt_paths) != set(rte_paths):
        sys.exit("the two reports hold different endpoints")

    print("Worst routed hold at FF (ps): slack at global route and routed, and the change in the")
    print("launching clock, the data path and the capturing clock (a later launch or a slower data")
    print("path adds to hold slack, a later capture takes from it).")
    print(f"{'startpoint -> endpoint':70} {'global':>7} {'routed':>7} {'launch':>7} {'data':>7} {'capture':>7}")
    for end in sorted(rte_paths, key=lambda e: rte_paths[e][3]):
        g_launch, g_arr, g_cap, g_slack = grt_paths[end]
        r_launch, r_arr, r_cap, r_slack = rte_paths[end]
        start = rte[end][0] if end in rte else "?"
        print(f"{(start + ' -> ' + end)[:70]:70} {g_slack:7.1f} {r_slack:7.1f} "
              f"{r_launch - g_launch:+7.1f} {(r_arr - r_launch) - (g_arr - g_launch):+7.1f} "
              f"{r_cap - g_cap:+7.1f}")

    common = [end for end in rte if end in grt]
    change = [rte[end][1] - grt[end][1] for end in common]
    print()
    print(f"Endpoints below the limit in both: {len(common)}; routed minus global-route slack:")
    print(f"median {statistics.median(change):+.1f} ps, mean {statistics.mean(change):+.1f} ps, "
          f"least {min(change):+.1f} ps, most {max(change):+.1f} ps")
    print(f"Routed endpoints below 0 ps: {sum(1 for s in rte.values() if s[1] < 0)}, "
          f"at global route: {sum(1 for s in grt.values() if s[1] < 0)}")


if __name__ == "__main__":
    main()
