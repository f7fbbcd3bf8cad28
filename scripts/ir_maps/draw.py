#!/usr/bin/env python3
# Usage: draw.py [--signoff FOLDER] [--bumps FILE] [--out FOLDER] [--run NAME] [--nets NET ...]
#                [--edit FILE=SCRIPT.sed]

import argparse
import heapq
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
DROP_ITEM = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$")
SPICE_NODE = re.compile(r"^(Node|ITermNode|BPinNode)_([A-Za-z0-9]+)_(-?\d+)_(-?\d+)$")
TCL_TOKEN = re.compile(r'\s*(\[list\b|\]|"(?:[^"\\]|\\.)*")')

# Yellow to dark red, so that the black feed points stay visible where the drop is low.
COLOURS = [0xFFFFCC, 0xFFEDA0, 0xFED976, 0xFEB24C, 0xFD8D3C, 0xFC4E2A, 0xE31A1C, 0xBD0026, 0x800026]
LEVELS = 24
DBU = 1000
TEXT_WIDTH = 0.9                      # of the height, for the label box of KLayout's sans serif font


class MapError(Exception):
    pass


# INPUTS

def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise MapError(f"{path} is missing or empty")
    return path


def parse_tcl_value(text, where):
    position = 0

    def value():
        nonlocal position
        match = TCL_TOKEN.match(text, position)
        if not match or match.group(1) == "]":
            raise MapError(f"{where}: cannot read the value at character {position}")
        position = match.end()
        token = match.group(1)
        if token != "[list":
            return re.sub(r"\\(.)", r"\1", token[1:-1])
        items = []
        while True:
            match = TCL_TOKEN.match(text, position)
            if not match:
                raise MapError(f"{where}: unterminated list at character {position}")
            if match.group(1) == "]":
                position = match.end()
                return items
            items.append(value())

    result = value()
    if text[position:].strip():
        raise MapError(f"{where}: unexpected text after the value")
    return result


def to_float(text, where):
    try:
        return float(text)
    except ValueError:
        raise MapError(f"{where}: '{text}' is not a number") from None


def read_deck(path):
    values = {}
    with open(need(path)) as deck:
        for line_number, line in enumerate(deck, 1):
            match = re.match(r"^set ::so::(volts|watts|ohms|sources) (.*)$", line.rstrip("\n"))
            if match:
                values[match.group(1)] = parse_tcl_value(match.group(2), f"{path}:{line_number}")
    for name in ("volts", "watts", "ohms", "sources"):
        if name not in values:
            raise MapError(f"{path} sets no ::so::{name}")

    volts = to_float(values["volts"], f"{path} volts")
    pairs = {}
    for name in ("watts", "ohms"):
        items = values[name]
        if not isinstance(items, list) or len(items) % 2 or any(isinstance(item, list) for item in items):
            raise MapError(f"{path}: ::so::{name} is not a list of name and value pairs")
        pairs[name] = [(items[k], to_float(items[k + 1], f"{path} {name} {items[k]}")) for k in range(0, len(items), 2)]

    sources = []
    for source in values["sources"]:
        try:
            layer, box = source
            x0, y0, x1, y1 = (int(corner) for corner in box)
        except (TypeError, ValueError):
            raise MapError(f"{path}: cannot read the source {source}") from None
        if x1 - x0 != y1 - y0 or x1 <= x0:
            raise MapError(f"{path}: the source box {box} is not a square")
        sources.append((layer, x0, y0, x1, y1))
    if not sources:
        raise MapError(f"{path} lists no sources")
    return volts, pairs["watts"], pairs["ohms"], sources


def read_report(path, net):
    with open(need(path)) as report_file:
        try:
            report = json.load(report_file)
        except json.JSONDecodeError as error:
            raise MapError(f"{path}: {error}") from None
    checks = report.get("checks", {})
    if "ir" not in checks:
        raise MapError(f"{path} has no ir check")
    items = {item.get("name"): item for item in checks["ir"].get("items", [])}
    item = items.get(f"drop/{net}")
    if item is None:
        raise MapError(f"{path} has no item drop/{net}")
    match = DROP_ITEM.match(item.get("text", ""))
    if not match:
        raise MapError(f"{path}: cannot read drop/{net}: '{item.get('text')}'")
    power = {item.get("name"): item for item in checks.get("power", {}).get("items", [])}.get("total")
    if power is None:
        raise MapError(f"{path} has no power total, so the load of the map is unknown")
    return {
        "percent": float(match.group(1)),
        "limit_percent": float(match.group(2)),
        "where": match.group(4),
        "power": power.get("text", ""),
    }


def read_bumps(path, net):
    with open(need(path), "rb") as bumps_file:
        try:
            bumps = tomllib.load(bumps_file)
        except tomllib.TOMLDecodeError as error:
            raise MapError(f"{path}: {error}") from None
    points = bumps.get("power", {}).get("sources", {}).get(net)
    if not points:
        raise MapError(f"{path} has no feed points for {net}")
    try:
        return [(layer, float(x), float(y)) for layer, x, y in points]
    except (TypeError, ValueError):
        raise MapError(f"{path}: cannot read the feed points of {net}") from None


def read_pad_size(bumps_path):
    settings = os.path.join(os.path.dirname(bumps_path), "settings.tcl")
    with open(need(settings)) as text:
        for line in text:
            match = re.match(r"^set pad_size ([0-9.]+)", line)
            if match:
                return float(match.group(1))
    raise MapError(f"{settings} sets no pad_size")


# NETWORK
# OpenROAD rebuilds the resistor network of the grid from the same database, feed points, loads and
# layer resistances, and writes it as a SPICE deck.

def run_network(net, signoff, volts, watts, ohms, sources, work):
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "ohms.txt"), "w") as out:
        out.writelines(f"{layer} {value}\n" for layer, value in ohms)
    with open(os.path.join(work, "power.txt"), "w") as out:
        out.writelines(f"{{{name}}} {value}\n" for name, value in watts)
    with open(os.path.join(work, "feed.vsrc"), "w") as out:
        for layer, x0, y0, x1, y1 in sources:
            out.write(f"{(x0 + x1) / 2 / DBU:.4f},{(y0 + y1) / 2 / DBU:.4f},{(x1 - x0) / DBU:.4f},{volts}\n")

    spice = os.path.join(work, "grid.sp")
    if os.path.exists(spice):
        os.remove(spice)
    environment = dict(os.environ, ODB=os.path.join(signoff, "layout", "final.odb"), NET=net,
                       VOLTS=str(volts), WORK=work)
    command = [os.environ.get("OPENROAD", "openroad"), "-no_splash", "-no_init", "-threads", "1", "-exit",
               os.path.join(HERE, "network.tcl")]
    with open(os.path.join(work, "network.log"), "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=3600).returncode
        except FileNotFoundError:
            raise MapError(f"{command[0]} is missing") from None
        except subprocess.TimeoutExpired:
            raise MapError("OpenROAD took more than an hour") from None
    with open(os.path.join(work, "network.log")) as log:
        text = log.read()
    if status != 0 or "Error" in text or not os.path.isfile(spice):
        tail = "\n".join(text.splitlines()[-5:])
        raise MapError(f"OpenROAD failed (exit {status}), see {work}/network.log:\n{tail}")
    return spice


def read_outline(work):
    path = need(os.path.join(work, "outline.txt"))
    outline = {"blocks": [], "nets": {}}
    with open(path) as text:
        for line_number, line in enumerate(text, 1):
            fields = line.split()
            try:
                if fields[0] == "dbu":
                    outline["dbu"] = int(fields[1])
                elif fields[0] == "die":
                    outline["die"] = tuple(float(value) for value in fields[1:5])
                elif fields[0] == "block":
                    outline["blocks"].append((fields[1], tuple(float(value) for value in fields[2:6])))
                elif fields[0] == "net":
                    outline["nets"][fields[1]] = fields[2]
                else:
                    raise ValueError
            except (IndexError, ValueError):
                raise MapError(f"{path}:{line_number}: cannot read '{line.strip()}'") from None
    if outline.get("dbu") != DBU or len(outline.get("die", ())) != 4:
        raise MapError(f"{path}: expected a die and {DBU} database units per um, as the deck's sources are read")
    return outline


class Network:
    def __init__(self):
        self.ids = {}
        self.names = []
        self.resistance = {}
        self.terminal_links = {}
        self.sources = set()

    def node(self, name):
        index = self.ids.get(name)
        if index is None:
            index = self.ids[name] = len(self.names)
            self.names.append(name)
        return index


def read_spice(path):
    network = Network()
    with open(path) as spice:
        for line_number, line in enumerate(spice, 1):
            if line[0] in "*.\n":
                continue
            fields = line.split()
            kinds = []
            for name in fields[1:3]:
                match = SPICE_NODE.match(name)
                kinds.append(match.group(1) if match else None)
            if line[0] == "R" and len(fields) == 4 and fields[3].startswith("R=") and None not in kinds:
                first, second = network.node(fields[1]), network.node(fields[2])
                if kinds == ["Node", "Node"]:
                    network.resistance[(min(first, second), max(first, second))] = to_float(fields[3][2:], f"{path}:{line_number}")
                elif "ITermNode" in kinds:
                    terminal, other = (first, second) if kinds[0] == "ITermNode" else (second, first)
                    network.terminal_links.setdefault(terminal, []).append(other)
            elif line[0] == "V" and len(fields) == 5 and kinds[0] == "Node":
                network.sources.add(network.node(fields[1]))
            elif line[0] == "I" and len(fields) == 5 and kinds[0] == "ITermNode":
                pass
            else:
                raise MapError(f"{path}:{line_number}: cannot read '{line.strip()}'")
    if not network.sources:
        raise MapError(f"{path} has no sources")
    return network


def node_name(kind, layer, x, y, dbu, where):
    try:
        return f"{kind}_{layer}_{round(float(x) * dbu)}_{round(float(y) * dbu)}"
    except ValueError:
        raise MapError(f"{where}: cannot read the location ({x}, {y})") from None


# WALK
# Current flows from the node of lower drop to that of higher drop, so the drop at a node is the
# least, over its neighbours, of their drop plus current times resistance. That is a shortest path
# from the feed points with I*R as the length of each segment, and it needs no sign on the currents.

def walk(network, current_path, dbu):
    neighbours = {}
    segments = []
    with open(need(current_path)) as currents:
        if currents.readline().rstrip("\n") != CURRENT_HEADER:
            raise MapError(f"{current_path}: unexpected header")
        for line_number, line in enumerate(currents, 2):
            where = f"{current_path}:{line_number}"
            fields = line.rstrip("\n").split(",")
            if len(fields) != 7:
                raise MapError(f"{where}: expected 7 fields, found {len(fields)}")
            first = network.ids.get(node_name("Node", *fields[0:3], dbu, where))
            second = network.ids.get(node_name("Node", *fields[3:6], dbu, where))
            current = to_float(fields[6], where)
            if current < 0:
                raise MapError(f"{where}: negative current")
            pair = (min(first, second), max(first, second)) if first is not None and second is not None else None
            resistance = network.resistance.pop(pair, None)
            if resistance is None:
                raise MapError(f"{where}: no such segment in the rebuilt network")
            step = current * resistance
            neighbours.setdefault(first, []).append((second, step))
            neighbours.setdefault(second, []).append((first, step))
            if fields[0] == fields[3]:
                segments.append((first, second))
    if network.resistance:
        raise MapError(f"{len(network.resistance)} segments of the rebuilt network are not in {current_path}")

    drop = {}
    queue = [(0.0, source) for source in network.sources]
    heapq.heapify(queue)
    while queue:
        distance, node = heapq.heappop(queue)
        if node in drop:
            continue
        drop[node] = distance
        for other, step in neighbours.get(node, ()):
            if other not in drop:
                heapq.heappush(queue, (distance + step, other))
    unreached = len(set(neighbours) - set(drop))
    if unreached:
        raise MapError(f"{unreached} nodes are not reached from the feed points")
    return drop, segments


# Each terminal of sign-off's voltage file is held to the least walked drop of the nodes that its pin
# shapes join, which lies below it by the current times 1 mOhm of the terminal link.
def compare_terminals(network, drop, voltage_path, volts, ground, dbu):
    worst = (0.0, None)
    count = 0
    with open(need(voltage_path)) as voltages:
        if voltages.readline().rstrip("\n") != VOLTAGE_HEADER:
            raise MapError(f"{voltage_path}: unexpected header")
        for line_number, line in enumerate(voltages, 2):
            where = f"{voltage_path}:{line_number}"
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                raise MapError(f"{where}: expected 6 fields, found {len(fields)}")
            terminal = network.ids.get(node_name("ITermNode", *fields[2:5], dbu, where))
            if terminal is None or terminal not in network.terminal_links:
                raise MapError(f"{where}: {fields[0]}/{fields[1]} has no terminal in the rebuilt network")
            voltage = to_float(fields[5], where)
            signed = voltage if ground else volts - voltage
            walked = min(drop[node] for node in network.terminal_links[terminal])
            difference = abs(signed - walked)
            if difference >= worst[0]:
                worst = (difference, f"{fields[0]}/{fields[1]}")
            count += 1
    if count == 0:
        raise MapError(f"{voltage_path} lists no terminals")
    return count, worst


# PICTURE

def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    low = min(int(fraction), len(COLOURS) - 2)
    mix = fraction - low
    channels = []
    for shift in (16, 8, 0):
        a = (COLOURS[low] >> shift) & 0xFF
        b = (COLOURS[low + 1] >> shift) & 0xFF
        channels.append(round(a + (b - a) * mix))
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def scale_top(worst):
    magnitude = 10 ** math.floor(math.log10(worst))
    for step in (1, 1.2, 1.5, 2, 2.5, 3, 4, 5, 6, 8, 10):
        if step * magnitude >= worst:
            return step * magnitude
    return 10 * magnitude


def bin_drops(locations, drop, segments, bin_um, reach_um):
    bins = {}

    def mark(x, y, value):
        key = (int(x // bin_um), int(y // bin_um))
        if value > bins.get(key, -1.0):
            bins[key] = value

    for node, value in drop.items():
        mark(*locations[node], value)
    # Along a strap the drop is taken as linear between its nodes, so that straps with few nodes,
    # such as those that cross the spine, are drawn whole.
    for first, second in segments:
        (x0, y0), (x1, y1) = locations[first], locations[second]
        steps = int(math.hypot(x1 - x0, y1 - y0) / (bin_um / 2)) + 1
        for k in range(1, steps):
            mix = k / steps
            mark(x0 + (x1 - x0) * mix, y0 + (y1 - y0) * mix, drop[first] + (drop[second] - drop[first]) * mix)

    # Bins between the straps take the value of the nearest bin with a node, up to reach_um away,
    # so the grid reads as an area and not as lines. Farther bins stay blank.
    reach = int(math.ceil(reach_um / bin_um))
    offsets = sorted(((dx, dy) for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
                      if (dx * dx + dy * dy) * bin_um * bin_um <= reach_um * reach_um),
                     key=lambda offset: offset[0] ** 2 + offset[1] ** 2)
    filled = dict(bins)
    columns = [key[0] for key in bins]
    rows = [key[1] for key in bins]
    for ix in range(min(columns) - reach, max(columns) + reach + 1):
        for iy in range(min(rows) - reach, max(rows) + reach + 1):
            if (ix, iy) in bins:
                continue
            for dx, dy in offsets:
                value = bins.get((ix + dx, iy + dy))
                if value is not None:
                    filled[(ix, iy)] = value
                    break
    return filled


def draw(path, title, caption, bins, bin_um, top_mv, volts, outline, pads, feeds, worst, pixels_per_um):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("ir_map")
    styles = []

    # Layers are drawn in the order they are made, each over the ones before.
    def layer(fill, frame, solid=True, width=1):
        styles.append((fill, frame, solid, width))
        return layout.layer(len(styles) - 1, 0)

    def box(x0, y0, x1, y1):
        return db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))

    def text(target, string, x, y, height):
        cell.shapes(target).insert(db.Text(string, db.Trans(db.Point(round(x * 1000), round(y * 1000))),
                                           round(height * 1000), -1))

    die = outline["die"]
    die_box = box(*die)
    level_layers = [layer(colour((k + 0.5) / LEVELS), colour((k + 0.5) / LEVELS)) for k in range(LEVELS)]
    die_layer = layer(0, 0x000000, False, 2)
    block_layer = layer(0, 0x2060C0, False, 2)
    pad_layer = layer(0, 0x000000, False, 1)
    feed_layer = layer(0x000000, 0x000000)
    worst_layer = layer(0, 0x0040FF, False, 3)
    label_layer = layer(0xFFFFFF, 0x0040FF, True, 1)
    ink = layer(0, 0x000000)
    block_ink = layer(0, 0x2060C0)

    # DROP
    regions = [db.Region() for _ in range(LEVELS)]
    for (ix, iy), value in bins.items():
        k = min(int(value * 1000 / top_mv * LEVELS), LEVELS - 1)
        regions[k].insert(box(ix * bin_um, iy * bin_um, (ix + 1) * bin_um, (iy + 1) * bin_um))
    for k, region in enumerate(regions):
        cell.shapes(level_layers[k]).insert(region.merged() & db.Region(die_box))

    # OUTLINES, PADS AND FEED POINTS
    cell.shapes(die_layer).insert(die_box)
    for name, (x0, y0, x1, y1) in outline["blocks"]:
        cell.shapes(block_layer).insert(box(x0, y0, x1, y1))
        text(block_ink, name, x0 + 1.5, y1 - 5.0, 3.5)
    for x, y, size in pads:
        cell.shapes(pad_layer).insert(box(x - size / 2, y - size / 2, x + size / 2, y + size / 2))
    for x, y in feeds:
        cell.shapes(feed_layer).insert(box(x - 0.6, y - 0.6, x + 0.6, y + 0.6))

    # WORST POINT
    worst_x, worst_y, worst_label = worst
    cell.shapes(worst_layer).insert(db.Polygon.ellipse(box(worst_x - 4, worst_y - 4, worst_x + 4, worst_y + 4), 32))
    label_width = TEXT_WIDTH * 4.0 * len(worst_label)
    if worst_x < (die[0] + die[2]) / 2:
        label_x = worst_x + 6
    else:
        label_x = worst_x - 6 - label_width
    label_y = min(max(worst_y + 3, die[1] + 1), die[3] - 6)
    cell.shapes(label_layer).insert(box(label_x - 1, label_y - 1, label_x + label_width + 1, label_y + 5))
    text(ink, worst_label, label_x, label_y, 4.0)

    # COLOUR SCALE
    bar_x = die[2] + 8
    bar_bottom = die[1] + 10
    bar_height = die[3] - die[1] - 20
    for k in range(LEVELS):
        y0 = bar_bottom + bar_height * k / LEVELS
        cell.shapes(level_layers[k]).insert(box(bar_x, y0, bar_x + 8, y0 + bar_height / LEVELS))
    cell.shapes(pad_layer).insert(box(bar_x, bar_bottom, bar_x + 8, bar_bottom + bar_height))
    ticks = 5
    for k in range(ticks + 1):
        value = top_mv * k / ticks
        y = bar_bottom + bar_height * k / ticks
        cell.shapes(ink).insert(box(bar_x + 8, y - 0.2, bar_x + 10, y + 0.2))
        text(ink, f"{value:.{2 if top_mv < 5 else 1}f} mV", bar_x + 11, y - 0.2, 3.4)
        text(ink, f"{value / (volts * 10):.2f}%", bar_x + 11, y - 4.4, 3.4)

    # TITLE AND CAPTION
    text(ink, title, die[0], die[3] + 4, 6.0)
    for k, line in enumerate(caption):
        text(ink, line, die[0], die[1] - 8 - 5.5 * k, 3.4)

    canvas = db.DBox(die[0] - 4, die[1] - 12 - 5.5 * len(caption), die[2] + 48, die[3] + 14)
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (fill, frame, solid, width) in enumerate(styles):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0 if solid else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("cell-box-visible", "false"),
                        ("text-visible", "true"), ("apply-text-trans", "true"), ("text-font", "2")):
        view.set_config(name, value)
    view.max_hier()
    view.save_image_with_options(path, round(canvas.width() * pixels_per_um), round(canvas.height() * pixels_per_um),
                                 0, 1, 0, canvas, False)


# MAIN

def pads_of(feeds, pad_size):
    groups = []
    for x, y in feeds:
        for group in groups:
            if any(abs(x - gx) <= pad_size and abs(y - gy) <= pad_size for gx, gy in group):
                group.append((x, y))
                break
        else:
            groups.append([(x, y)])
    return [(sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group), pad_size)
            for group in groups]


def apply_edits(edits, signoff, out):
    copies = {}
    for relative, script in edits.items():
        original = need(os.path.join(signoff, relative))
        copy = os.path.join(out, "edited", relative)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy, "w") as target:
            if subprocess.run(["sed", "-f", need(script), original], stdout=target).returncode != 0:
                raise MapError(f"sed -f {script} failed on {original}")
        with open(original, "rb") as first, open(copy, "rb") as second:
            if first.read() == second.read():
                raise MapError(f"{script} changes nothing in {original}")
        copies[relative] = copy
    return copies


def source(relative, args):
    return args.copies.get(relative, os.path.join(args.signoff, relative))


def prepare(net, args):
    for kind in ("current.csv", "voltage.csv"):
        need(source(f"ir/{net}.{kind}", args))
    report = read_report(source("report.json", args), net)
    volts, watts, ohms, sources = read_deck(source(f"ir/{net}.tcl", args))
    feeds = read_bumps(args.bumps, net)
    deck_points = {(layer, (x0 + x1) // 2, (y0 + y1) // 2) for layer, x0, y0, x1, y1 in sources}
    map_points = {(layer, round(x * DBU), round(y * DBU)) for layer, x, y in feeds}
    if deck_points != map_points:
        raise MapError(f"the feed points of {net} in {args.bumps} are not those of ir/{net}.tcl: "
                       f"{len(map_points - deck_points)} not in the deck, {len(deck_points - map_points)} not in the map")
    need(os.path.join(args.signoff, "layout", "final.odb"))
    work = os.path.join(args.out, "work", net)
    spice = run_network(net, args.signoff, volts, watts, ohms, sources, work)
    return {"report": report, "volts": volts, "feeds": feeds, "work": work, "spice": spice}


def finish(net, prepared, args, pad_size):
    report, volts, work = prepared["report"], prepared["volts"], prepared["work"]
    outline = read_outline(work)
    dbu = outline["dbu"]
    if net not in outline["nets"]:
        raise MapError(f"no supply net {net} in the database")
    network = read_spice(prepared["spice"])
    drop, segments = walk(network, source(f"ir/{net}.current.csv", args), dbu)
    terminals, (deviation, deviation_at) = compare_terminals(
        network, drop, source(f"ir/{net}.voltage.csv", args), volts,
        outline["nets"].get(net) == "GROUND", dbu)

    # CHECKS
    locations = {}
    for node in drop:
        match = SPICE_NODE.match(network.names[node])
        locations[node] = (int(match.group(3)) / dbu, int(match.group(4)) / dbu)
    worst_node = max(drop, key=drop.get)
    worst_x, worst_y = locations[worst_node]
    worst_layer = SPICE_NODE.match(network.names[worst_node]).group(2)
    worst_mv = drop[worst_node] * 1000
    worst_percent = worst_mv / volts / 10
    figure_mv = report["percent"] / 100 * volts * 1000
    inside = [name for name, (x0, y0, x1, y1) in outline["blocks"] if x0 <= worst_x <= x1 and y0 <= worst_y <= y1]
    place = f"{worst_layer} ({worst_x:.3f}, {worst_y:.3f})" + (f" in {inside[0]}" if inside else "")
    summary = (f"worst {worst_mv:.4f} mV ({worst_percent:.4f}%) at {place}; sign-off {figure_mv:.4f} mV "
               f"({report['percent']}%) at {report['where']}; {len(drop)} nodes, {len(network.sources)} source "
               f"nodes; {terminals} terminals within {deviation * 1000:.4f} mV (largest at {deviation_at})")
    failures = []
    if abs(worst_mv - figure_mv) > args.tolerance:
        failures.append(f"the map's worst drop {worst_mv:.4f} mV differs from sign-off's {figure_mv:.4f} mV "
                        f"by more than {args.tolerance} mV")
    if deviation * 1000 > args.tolerance:
        failures.append(f"terminal {deviation_at} differs from the walked grid by {deviation * 1000:.4f} mV, "
                        f"more than {args.tolerance} mV")
    if failures:
        raise MapError(summary + "\n  " + "\n  ".join(failures))

    # PICTURE
    run = f"run {args.run}" if args.run else args.signoff
    feeds = [(x, y) for _, x, y in prepared["feeds"]]
    title = f"{net} static IR drop at the top level, {run}"
    caption = [
        f"Drop at each grid node, walked from the {len(feeds)} feed points (dots) over sign-off's segment "
        f"currents in ir/{net}.current.csv",
        "with the resistor network that OpenROAD rebuilds from the final database and the deck's layer "
        "resistances (write_pg_spice).",
        f"Worst {worst_mv:.2f} mV ({worst_percent:.3f}% of {volts:g} V)" + (f" in {inside[0]}" if inside else "")
        + f", sign-off {figure_mv:.2f} mV ({report['percent']}%), limit {report['limit_percent']:g}% "
        f"({report['limit_percent'] * volts * 10:.1f} mV).",
        f"The {terminals} terminals of ir/{net}.voltage.csv agree with the map within {deviation * 1000:.3f} mV. "
        f"Load: {report['power']}.",
        f"Squares are the {pad_size:g} um pads, blue outlines the partitions.",
    ]
    label = f"worst {worst_mv:.2f} mV ({worst_percent:.3f}%), {worst_layer}"
    picture = os.path.join(args.out, f"ir_{net}" + (f"_run{args.run}" if args.run else "") + ".png")
    bins = bin_drops(locations, drop, segments, args.bin, args.reach)
    draw(picture, title, caption, bins, args.bin, scale_top(worst_mv), volts, outline, pads_of(feeds, pad_size),
         feeds, (worst_x, worst_y, label), args.pixels)
    return summary + f"; {picture} ({os.path.getsize(picture) // 1024} kB)"


def main():
    parser = argparse.ArgumentParser(description="Drop maps of the top's supply nets from a sign-off run")
    parser.add_argument("--signoff", default="build/signoff/habanera_mcs")
    parser.add_argument("--bumps", default="flow/habanera_mcs/bumps.toml")
    parser.add_argument("--out", default="build/ir_maps")
    parser.add_argument("--run", default="", help="run number for the title and the file names")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VDD_SW", "VSS"])
    parser.add_argument("--edit", action="append", default=[], metavar="FILE=SCRIPT",
                        help="read FILE of the sign-off folder through a sed script")
    parser.add_argument("--tolerance", type=float, default=0.01, help="mV")
    parser.add_argument("--bin", type=float, default=1.0, help="um")
    parser.add_argument("--reach", type=float, default=2.0, help="um")
    parser.add_argument("--pixels", type=float, default=2.5, help="per um")
    args = parser.parse_args()

    read = {"report.json"} | {f"ir/{net}.{kind}" for net in args.nets for kind in ("tcl", "current.csv", "voltage.csv")}
    edits = {}
    for edit in args.edit:
        relative, _, script = edit.partition("=")
        if relative not in read:
            sys.exit(f"ir_maps FAIL: --edit {edit} names no file that the maps of {' '.join(args.nets)} read")
        edits[relative] = script
    os.makedirs(args.out, exist_ok=True)
    try:
        args.copies = apply_edits(edits, args.signoff, args.out)
        pad_size = read_pad_size(args.bumps)
    except MapError as error:
        sys.exit(f"ir_maps FAIL: {error}")

    # OpenROAD sessions run two at a time, each on one thread.
    def attempt(net):
        try:
            return prepare(net, args)
        except MapError as error:
            return error

    with ThreadPoolExecutor(max_workers=2) as pool:
        prepared = dict(zip(args.nets, pool.map(attempt, args.nets)))
    failures = []
    lines = []
    for net in args.nets:
        try:
            if isinstance(prepared[net], MapError):
                raise prepared[net]
            lines.append(f"PASS {net}: " + finish(net, prepared[net], args, pad_size))
            print(lines[-1], flush=True)
        except MapError as error:
            failures.append(net)
            lines.append(f"FAIL {net}: {error}")
            print(lines[-1], flush=True)

    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write(f"sign-off folder {args.signoff}, bump map {args.bumps}\n")
        summary.writelines(line + "\n" for line in lines)
    if failures:
        sys.exit(f"ir_maps FAIL: {' '.join(failures)}")
    print("ir_maps PASS")


if __name__ == "__main__":
    main()
