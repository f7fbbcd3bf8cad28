"""Fits per-layer wire resistance and capacitance to a level's extracted nets (nets.tcl).

Each net's extracted wire capacitance, and its wire resistance, is taken as the sum over layers of
its global-route length times a value per um, found by non-negative least squares. Layers with
less than MIN_LENGTH um of wire keep the platform's values. Writes the set_layer_rc and
set_wire_rc commands that the flow's estimates read, and prints how the estimate's totals compare
with extraction by net type before and after. Fails on a table it cannot read.
"""
import argparse
import csv
import re
import sys

import numpy as np

MIN_LENGTH = 2000.0


def nnls(a, b, iterations=500):
    """Lawson and Hanson's active-set solution of min |a x - b| with x >= 0."""
    rows, columns = a.shape
    passive = np.zeros(columns, dtype=bool)
    x = np.zeros(columns)
    for _ in range(iterations):
        gradient = a.T @ (b - a @ x)
        free = ~passive & (gradient > 1e-12 * np.abs(gradient).max(initial=1.0))
        if not free.any():
            return x
        passive[np.argmax(np.where(free, gradient, -np.inf))] = True
        while True:
            z = np.zeros(columns)
            z[passive] = np.linalg.lstsq(a[:, passive], b, rcond=None)[0]
            if (z[passive] > 0).all():
                x = z
                break
            negative = passive & (z <= 0)
            step = np.min(x[negative] / (x[negative] - z[negative]))
            x = x + step * (z - x)
            passive &= x > 1e-18
    sys.exit("fit: no convergence")


def read_platform(path):
    layers = {}
    pattern = re.compile(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not layers:
        sys.exit(f"{path}: no set_layer_rc line")
    return layers


def read_nets(path):
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[:6] != ["net", "type", "estimate_res", "estimate_cap", "extracted_res", "extracted_cap"]:
            sys.exit(f"{path}: unexpected header")
        layers = header[6:]
        types, values, lengths = [], [], []
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                sys.exit(f"{path}:{number}: {len(row)} fields, expected {len(header)}")
            try:
                values.append([float(field) for field in row[2:6]])
                lengths.append([float(field) for field in row[6:]])
            except ValueError:
                sys.exit(f"{path}:{number}: not a number")
            types.append(row[1])
    if not types:
        sys.exit(f"{path}: no net")
    return layers, np.array(types), np.array(values), np.array(lengths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", required=True, help="what the table was fitted on, for the header")
    args = parser.parse_args()

    layers, types, values, lengths = read_nets(args.nets)
    platform = read_platform(args.platform)
    for layer in layers:
        if layer not in platform and lengths[:, layers.index(layer)].sum() >= MIN_LENGTH:
            sys.exit(f"{layer}: wire on a layer without a platform value")

    # Units: ohm and farad in the table, kohm/um and fF/um in the commands.
    res = values[:, 2] * 1e-3
    cap = values[:, 3] * 1e15
    used = [k for k, layer in enumerate(layers) if lengths[:, k].sum() >= MIN_LENGTH]
    fitted_res = nnls(lengths[:, used], res)
    fitted_cap = nnls(lengths[:, used], cap)
    table = {layer: platform[layer] for layer in layers if layer in platform}
    for k, index in enumerate(used):
        table[layers[index]] = (fitted_res[k], fitted_cap[k])
        if fitted_res[k] <= 0 or fitted_cap[k] <= 0:
            sys.exit(f"{layers[index]}: fit gives no resistance or capacitance")

    print(f"{'layer':6} {'length um':>10} {'platform R':>11} {'fitted R':>9} {'platform C':>11} {'fitted C':>9}")
    for index, layer in enumerate(layers):
        if layer not in platform:
            continue
        fit = "fit" if index in used else "kept"
        print(f"{layer:6} {lengths[:, index].sum():10.0f} {platform[layer][0]:11.4e} {table[layer][0]:9.4e} "
              f"{platform[layer][1]:11.4e} {table[layer][1]:9.4e} {fit}")

    res_vector = np.array([table.get(layer, (0.0, 0.0))[0] for layer in layers])
    cap_vector = np.array([table.get(layer, (0.0, 0.0))[1] for layer in layers])
    wire = {}
    # The estimate's reduced networks carry no wire resistance to read back, so only the fitted
    # table's resistance is compared with extraction.
    print(f"\n{'type':7} {'nets':>6} {'estimate/extracted C':>21} {'after fit':>10} {'fitted/extracted R':>19}")
    for kind in ("signal", "clock"):
        rows = types == kind
        if not rows.any():
            sys.exit(f"no {kind} net")
        total = lengths[rows].sum()
        wire[kind] = ((lengths[rows] @ res_vector).sum() / total, (lengths[rows] @ cap_vector).sum() / total)
        before_c = values[rows, 1].sum() * 1e15 / cap[rows].sum()
        after_c = (lengths[rows] @ cap_vector).sum() / cap[rows].sum()
        after_r = (lengths[rows] @ res_vector).sum() / res[rows].sum()
        print(f"{kind:7} {rows.sum():6d} {before_c:21.3f} {after_c:10.3f} {after_r:19.3f}")

    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/rc_correlation/run.sh from {args.source}; do not edit.\n")
        for layer in layers:
            if layer in table:
                handle.write(f"set_layer_rc -layer {layer} -resistance {table[layer][0]:.4e} -capacitance {table[layer][1]:.4e}\n")
        for kind in ("signal", "clock"):
            handle.write(f"set_wire_rc -{kind} -resistance {wire[kind][0]:.4e} -capacitance {wire[kind][1]:.4e}\n")


if __name__ == "__main__":
    main()
