#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# top_ir.py
# Static IR drop from feed points to partition pins
# ----------------------------------------------------------------------------

import argparse
import csv
import math
import json
import os
import re
import sys
import tomllib

import numpy


class InputError(Exception):
    pass


NETS = ("VDD", "VSS")


# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

def read_def(path, macro):
    units = None
    die = None
    parts = []
    vias = {}
    wires = {net: [] for net in NETS}
    placed = {net: {} for net in NETS}
    section = None
    net = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    units = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = numbers[:4]
                elif head in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                    section = head
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "VIAS":
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    name, cuts, layers = via_cuts(pending)
                    vias[name] = (cuts, layers)
                    pending = ""
            elif section == "COMPONENTS":
                if len(words) > 2 and words[2] == macro:
                    match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if not match:
                        raise InputError(f"placement of {words[1]} not read")
                    parts.append((words[1], int(match.group(1)), int(match.group(2)), match.group(3)))
            elif section == "SPECIALNETS":
                if head == "-":
                    net = words[1] if words[1] in NETS else None
                    continue
                if net is None:
                    continue
                read_special(line, wires[net], placed[net])
    if units is None or die is None:
        raise InputError(f"UNITS or DIEAREA missing in {path}")
    if not parts:
        raise InputError(f"no {macro} instance in {path}")
    for net in NETS:
        if not wires[net]:
            raise InputError(f"no SPECIALNETS wires of {net} in {path}")
    return units, die, parts, vias, wires, placed


def via_cuts(text):
    name = text.split()[1]
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
    if layers and rowcol:
        return name, int(rowcol.group(1)) * int(rowcol.group(2)), layers.groups()
    rects = re.findall(r"\+ RECT (\S+) \(", text)
    cut_layers = sorted({layer for layer in rects if layer.startswith("V")})
    metal_layers = sorted({layer for layer in rects if layer.startswith("M")})
    if len(cut_layers) == 1 and len(metal_layers) == 2:
        cuts = rects.count(cut_layers[0])
        return name, cuts, (metal_layers[0], cut_layers[0], metal_layers[1])
    return name, 0, ()


def read_special(line, wires, placed):
    match = re.search(r"(?:ROUTED|NEW) (\w+) (\d+)(.*?)\( (-?\d+|\*) (-?\d+|\*) \)(.*)", line)
    if not match:
        return
    layer, width, _, x, y, rest = match.groups()
    x, y = int(x), int(y)
    second = re.match(r"\s*\( (-?\d+|\*) (-?\d+|\*) \)", rest)
    if second:
        x2 = x if second.group(1) == "*" else int(second.group(1))
        y2 = y if second.group(2) == "*" else int(second.group(2))
        wires.append((layer, int(width), x, y, x2, y2))
        return
    name = rest.split()[0] if rest.split() else ""
    if name and name != ";":
        placed.setdefault((x, y), []).append(name)


def read_lef(path, macro):
    size = None
    origin = (0.0, 0.0)
    strips = {net: [] for net in NETS}
    inside = False
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1] if words[1] in NETS else None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
            elif words[0] == "OBS" or (words[0] == "END" and len(words) > 1 and words[1] == pin):
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT" and layer == "M6":
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                strips[pin].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if size is None:
        raise InputError(f"macro {macro} or its SIZE missing in {path}")
    for net in NETS:
        if not strips[net]:
            raise InputError(f"no M6 shape of pin {net} in {path}")
    return size, origin, strips


def place_point(x, y, width, height, orient):
    flips = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y)}
    if orient not in flips:
        raise InputError(f"partition orientation {orient} is not supported")
    return flips[orient]


def read_feeds(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    try:
        sources = config["power"]["sources"]
    except KeyError:
        raise InputError(f"[power] sources missing in {path}")
    feeds = {}
    for net in NETS:
        if net not in sources or not sources[net]:
            raise InputError(f"[power] sources.{net} missing or empty in {path}")
        feeds[net] = [(str(layer), float(x), float(y)) for layer, x, y in sources[net]]
    return feeds


def read_power(path, name, signoff_dir=None):
    # A whole sign-off run's own report, where one is given, names the power
    # of the revision that it judged
    if signoff_dir:
        report = os.path.join(signoff_dir, name, "report.json")
        if not os.path.exists(report):
            return None
        with open(report) as handle:
            figure = json.load(handle).get("figures", {}).get("power_mw")
        if isinstance(figure, dict):
            figure = figure.get("value")
        return float(figure) if isinstance(figure, (int, float)) else None
    if not os.path.exists(path):
        return None
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row.get("name") == name and row.get("figure") == "power_mw":
                return float(row["value"])
    return None


def read_cell_power(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if not reader.fieldnames or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            raise InputError(f"{path} lacks the columns instance, cell and total_w")
        power = {row["instance"]: float(row["total_w"]) for row in reader}
    if not power:
        raise InputError(f"no instance in {path}")
    return power


def read_macro_mw(path):
    # The power check adds these to every copy of the macro
    if not path:
        return {}
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    return {str(name): float(value) for name, value in config.get("power", {}).get("macro_mw", {}).items()}


def read_cell_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_cells(path):
    units = None
    cells = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "COMPONENTS":
                    inside = True
                continue
            if words[0] == "END":
                break
            if words[0] != "-":
                continue
            match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                name = words[1].replace("\\", "")
                cells.append((name, words[2], int(match.group(1)), int(match.group(2)), match.group(3)))
    if units is None or not cells:
        raise InputError(f"UNITS or placed COMPONENTS missing in {path}")
    return units, cells


def cell_draw(options, partition_mw):
    """Points of the partition (um) and the watts drawn at each."""
    for path in [options.cell_power, options.cell_def] + options.cell_lef:
        if not os.path.exists(path):
            raise InputError(f"{path} not found")
    power = read_cell_power(options.cell_power)
    adders = read_macro_mw(options.macro_power)
    sizes = read_cell_sizes(options.cell_lef)
    units, cells = read_cells(options.cell_def)
    placed = {name for name, *_ in cells}
    lost = [name for name, watts in power.items() if watts > 0 and name not in placed]
    if lost:
        raise InputError(f"{len(lost)} instances of {options.cell_power} are not in {options.cell_def}, first {lost[0]}")

    xs, ys, watts = [], [], []
    for name, master, x, y, orient in cells:
        total = power.get(name, 0.0) + adders.get(master, 0.0) * 1e-3
        if total <= 0:
            continue
        if master not in sizes:
            raise InputError(f"no SIZE of {master} in the cell LEFs")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        # A macro is drawn over its whole footprint, one point per pitch
        columns = max(1, math.ceil(width / options.cell_pitch))
        rows = max(1, math.ceil(height / options.cell_pitch))
        for column in range(columns):
            for row in range(rows):
                xs.append(x / units + (column + 0.5) * width / columns)
                ys.append(y / units + (row + 0.5) * height / rows)
                watts.append(total / (columns * rows))
    total_mw = sum(watts) * 1e3
    if abs(total_mw - partition_mw) > 5e-3 * partition_mw:
        raise InputError(f"instance power {total_mw:.4f} mW of {options.cell_power} is not the partition's "
                         f"{partition_mw:.4f} mW")
    return numpy.array(xs), numpy.array(ys), numpy.array(watts), total_mw


def draw_cells(network, parts, size, origin, points, supply, units):
    xs, ys, watts = points
    amps = watts / supply
    for name, x0, y0, orient in parts:
        local_x, local_y = xs - origin[0], ys - origin[1]
        if orient in ("S", "FN"):
            local_x = size[0] - local_x
        if orient in ("S", "FS"):
            local_y = size[1] - local_y
        top_x, top_y = x0 / units + local_x, y0 / units + local_y
        nodes = [node for node, (_, _, layer, owner) in enumerate(network.where) if layer == "M6" and owner == name]
        if not nodes:
            raise InputError(f"{name} has no crossing of its strips with an M7 strap")
        node_x = numpy.array([network.where[node][0] for node in nodes])
        node_y = numpy.array([network.where[node][1] for node in nodes])
        nearest = numpy.empty(len(amps), dtype=int)
        for start in range(0, len(amps), 4096):
            stop = start + 4096
            distance = (top_x[start:stop, None] - node_x) ** 2 + (top_y[start:stop, None] - node_y) ** 2
            nearest[start:stop] = numpy.argmin(distance, axis=1)
        for slot, amp in enumerate(numpy.bincount(nearest, amps, minlength=len(nodes))):
            if amp:
                network.draw(nodes[slot], float(amp))


# ----------------------------------------------------------------------------
# Kit resistances
# ----------------------------------------------------------------------------

def read_layer_rc(path):
    wire = {}
    via = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+).*-resistance\s+(\S+)", line)
            if match:
                kind, layer, value = match.groups()
                (wire if kind == "layer" else via)[layer] = float(value) * 1000.0
    return wire, via


def read_min_width(path, layers):
    widths = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and words[1] in layers:
                layer = words[1]
            elif layer and words and words[0] == "END":
                layer = None
            elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
    for name in layers:
        if name not in widths:
            raise InputError(f"WIDTH of {name} missing in {path}")
    return widths


class Resistance:
    def __init__(self, wire_ohm_per_um, min_width, via_ohm_per_cut):
        self.wire = wire_ohm_per_um
        self.min_width = min_width
        self.cut = via_ohm_per_cut

    def per_um(self, layer, width_um):
        return self.wire[layer] * self.min_width[layer] / width_um


# ----------------------------------------------------------------------------
# Network
# ----------------------------------------------------------------------------

class Strap:
    def __init__(self, x, low, high, width):
        self.x, self.low, self.high, self.width = x, low, high, width


class Strip:
    def __init__(self, y, low, high, width, owner):
        self.y, self.low, self.high, self.width, self.owner = y, low, high, width, owner


def served_lengths(positions, low, high, load_low, load_high):
    # Each node takes the line up to halfway to its neighbours, the end
    # nodes the rest of the line.
    bounds = [low] + [(a + b) / 2.0 for a, b in zip(positions, positions[1:])] + [high]
    return [max(0.0, min(right, load_high) - max(left, load_low)) for left, right in zip(bounds, bounds[1:])]


class Network:
    def __init__(self):
        self.index = {}
        self.where = []
        self.fixed = set()
        self.edges = []
        self.load = {}
        self.top_load = {}

    def node(self, key, where):
        if key not in self.index:
            self.index[key] = len(self.where)
            self.where.append(where)
        return self.index[key]

    def resistor(self, first, second, ohm):
        if first != second:
            self.edges.append((first, second, 1.0 / max(ohm, 1e-9)))

    def draw(self, node, amp, top=False):
        self.load[node] = self.load.get(node, 0.0) + amp
        if top:
            self.top_load[node] = self.top_load.get(node, 0.0) + amp

    def solve(self):
        count = len(self.where)
        if not self.fixed:
            raise InputError("no feed point in the network")

        # Nodes that reach no feed point cannot be solved
        neighbours = [[] for _ in range(count)]
        for first, second, _ in self.edges:
            neighbours[first].append(second)
            neighbours[second].append(first)
        reached = set(self.fixed)
        stack = list(self.fixed)
        while stack:
            for other in neighbours[stack.pop()]:
                if other not in reached:
                    reached.add(other)
                    stack.append(other)
        cut_off = [node for node, amp in self.load.items() if amp > 0 and node not in reached]
        if cut_off:
            raise InputError(f"{len(cut_off)} loaded nodes reach no feed point, first at {self.where[cut_off[0]]}")

        free = [node for node in range(count) if node in reached and node not in self.fixed]
        column = {node: slot for slot, node in enumerate(free)}
        diagonal = numpy.zeros(len(free))
        first_slots, second_slots, conductances = [], [], []
        for first, second, conductance in self.edges:
            if first not in reached:
                continue
            if first in column:
                diagonal[column[first]] += conductance
            if second in column:
                diagonal[column[second]] += conductance
            if first in column and second in column:
                first_slots.append(column[first])
                second_slots.append(column[second])
                conductances.append(conductance)
        first_slots = numpy.array(first_slots, dtype=int)
        second_slots = numpy.array(second_slots, dtype=int)
        conductances = numpy.array(conductances)
        rhs = numpy.zeros(len(free))
        for node, amp in self.load.items():
            if node in column:
                rhs[column[node]] += amp

        def apply(vector):
            result = diagonal * vector
            result -= numpy.bincount(first_slots, conductances * vector[second_slots], minlength=len(free))
            result -= numpy.bincount(second_slots, conductances * vector[first_slots], minlength=len(free))
            return result

        # Conjugate gradients with a diagonal preconditioner
        drop = numpy.zeros(len(free))
        residual = rhs - apply(drop)
        scaled = residual / diagonal
        direction = scaled.copy()
        product = residual @ scaled
        target = 1e-12 * numpy.linalg.norm(rhs)
        for step in range(20 * len(free) + 100):
            if numpy.linalg.norm(residual) <= target:
                break
            image = apply(direction)
            alpha = product / (direction @ image)
            drop += alpha * direction
            residual -= alpha * image
            scaled = residual / diagonal
            next_product = residual @ scaled
            direction = scaled + (next_product / product) * direction
            product = next_product
        else:
            raise InputError("solver did not converge")

        result = numpy.zeros(count)
        for node, slot in column.items():
            result[node] = drop[slot]
        # Load on a feed point itself is drawn from the source directly
        feed_current = sum(amp for node, amp in self.load.items() if node in self.fixed)
        for first, second, conductance in self.edges:
            if first in self.fixed and second not in self.fixed:
                feed_current += conductance * result[second]
            elif second in self.fixed and first not in self.fixed:
                feed_current += conductance * result[first]
        return result, feed_current, step


def crossing_vias(vias, strap, strip):
    # An array at the end of a strip is cut back and sits off the strap's
    # centre line, so search the whole overlap of strap and strip.
    names = list(vias.get((strap.x, strip.y), []))
    if not names:
        for (x, y), found in vias.items():
            if abs(x - strap.x) * 2 <= strap.width and abs(y - strip.y) * 2 <= strip.width:
                names += found
    return names


def build_net(straps, strips, feeds, vias, via_defs, units, ohms, loads, spine):
    net = Network()
    on_strap = {index: {} for index in range(len(straps))}
    on_strip = {index: {} for index in range(len(strips))}
    missing = []
    arrays = {}

    # Feed points onto the M7 straps
    for layer, x, y in feeds:
        if layer != "M7":
            raise InputError(f"feed point on {layer} at ({x}, {y}); only M7 is modelled")
        x_dbu, y_dbu = round(x * units), round(y * units)
        hits = [index for index, strap in enumerate(straps)
                if abs(strap.x - x_dbu) * 2 <= strap.width and strap.low <= y_dbu <= strap.high]
        if not hits:
            raise InputError(f"feed point ({x:.3f}, {y:.3f}) lies on no M7 strap of its net")
        strap = straps[hits[0]]
        node = net.node(("M7", hits[0], y_dbu), (strap.x / units, y / units, "M7", ""))
        on_strap[hits[0]][y_dbu] = node
        net.fixed.add(node)

    # Via arrays where a strap crosses a strip
    for strap_index, strap in enumerate(straps):
        for strip_index, strip in enumerate(strips):
            if not (strip.low <= strap.x <= strip.high and strap.low <= strip.y <= strap.high):
                continue
            cuts = [via_defs[name][0] for name in crossing_vias(vias, strap, strip)
                    if via_defs.get(name, (0, ()))[1] == ("M6", "V6", "M7")]
            if not cuts:
                missing.append((strap.x / units, strip.y / units))
                continue
            upper = on_strap[strap_index].get(strip.y)
            if upper is None:
                upper = net.node(("M7", strap_index, strip.y), (strap.x / units, strip.y / units, "M7", ""))
                on_strap[strap_index][strip.y] = upper
            lower = net.node(("M6", strip_index, strap.x), (strap.x / units, strip.y / units, "M6", strip.owner))
            on_strip[strip_index][strap.x] = lower
            net.resistor(upper, lower, ohms.cut / max(cuts))
            arrays[max(cuts)] = arrays.get(max(cuts), 0) + 1

    # Chains along straps and strips
    for strap_index, strap in enumerate(straps):
        chain = sorted(on_strap[strap_index].items())
        per_um = ohms.per_um("M7", strap.width / units)
        for (low, first), (high, second) in zip(chain, chain[1:]):
            net.resistor(first, second, per_um * (high - low) / units)
        if chain:
            positions = [position for position, _ in chain]
            for low, high, density in spine:
                lengths = served_lengths(positions, strap.low, strap.high, low, high)
                for (_, node), length in zip(chain, lengths):
                    if length:
                        net.draw(node, density * length / units, top=True)
    for strip_index, strip in enumerate(strips):
        chain = sorted(on_strip[strip_index].items())
        per_um = ohms.per_um("M6", strip.width / units)
        for (low, first), (high, second) in zip(chain, chain[1:]):
            net.resistor(first, second, per_um * (high - low) / units)
        if strip.owner in loads:
            if not chain:
                raise InputError(f"pin strip of {strip.owner} at y {strip.y / units:.3f} has no via")
            lengths = served_lengths([position for position, _ in chain], strip.low, strip.high,
                                     strip.low, strip.high)
            for (_, node), length in zip(chain, lengths):
                net.draw(node, loads[strip.owner] * length / units)
    return net, missing, arrays


# ----------------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------------

def self_test(ohms):
    # One M7 strap fed at both ends and one M6 strip with a single via,
    # against the closed form of the two strap arms in parallel plus the via.
    units = 1000
    length, tap, amp = 21600, 7560, 0.01
    straps = [Strap(0, 0, length, 544)]
    strips = [Strip(tap, -5000, 5000, 288, "block")]
    vias = {(0, tap): ["test_via"]}
    feeds = [("M7", 0.0, 0.0), ("M7", 0.0, length / units)]
    via_defs = {"test_via": (28, ("M6", "V6", "M7"))}
    net, _, _ = build_net(straps, strips, feeds, vias, via_defs, units, ohms, {"block": amp / 10.0}, [])
    drop, feed_current, _ = net.solve()
    per_um = ohms.per_um("M7", 0.544)
    arms = per_um * tap / units * per_um * (length - tap) / units / (per_um * length / units)
    expected = amp * (arms + ohms.cut / 28)
    measured = max(drop)
    error = abs(measured - expected) / expected
    print(f"self-test  drop {measured * 1e3:.6f} mV  closed form {expected * 1e3:.6f} mV  "
          f"feed current {feed_current * 1e3:.6f} mA of {amp * 1e3:.6f} mA")
    return error < 1e-6 and abs(feed_current - amp) < 1e-9


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def arguments():
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Static IR drop of the top from its feed points to the partitions' M6 pins.")
    parser.add_argument("--def", dest="def_file", default="build/age_engine/8_final.def")
    parser.add_argument("--lef", default="build/age_partition/views/age_partition.lef")
    parser.add_argument("--macro", default="age_partition")
    parser.add_argument("--feeds", default="signoff/age_engine.common.toml")
    parser.add_argument("--figures", default="runs/signoff.csv")
    parser.add_argument("--signoff-dir", help="folder of the levels' whole sign-off runs, read in place of --figures")
    parser.add_argument("--partition-mw", type=float)
    parser.add_argument("--top-mw", type=float)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--feed-stride", type=int, default=1,
                        help="keep one feed point in this many")
    parser.add_argument("--layer-rc", default=os.path.join(kit, "setRC.tcl"))
    parser.add_argument("--tech-lef", default=os.path.join(kit, "lef", "asap7_tech_1x_201209.lef"))
    parser.add_argument("--cell-power", help="the partition's instance power list, to draw each cell at its crossing")
    parser.add_argument("--cell-def", help="the partition's final DEF")
    parser.add_argument("--cell-lef", nargs="+", default=[], help="LEFs with the SIZE of every cell and macro")
    parser.add_argument("--macro-power", help="TOML whose [power] macro_mw adds to each macro copy")
    parser.add_argument("--cell-pitch", type=float, default=1.0, help="um between points of a large cell")
    parser.add_argument("--report")
    parser.add_argument("--self-test", action="store_true")
    return parser.parse_args()


def resistances(options):
    for path in (options.layer_rc, options.tech_lef):
        if not os.path.exists(path):
            raise InputError(f"{path} not found")
    wire, via = read_layer_rc(options.layer_rc)
    for layer in ("M6", "M7"):
        if layer not in wire:
            raise InputError(f"no set_layer_rc for {layer} in {options.layer_rc}")
    if "V6" not in via:
        raise InputError(f"no set_layer_rc for V6 in {options.layer_rc}")
    return Resistance(wire, read_min_width(options.tech_lef, ("M6", "M7")), via["V6"])


def run(options, out):
    ohms = resistances(options)
    for path in (options.def_file, options.lef, options.feeds):
        if not os.path.exists(path):
            raise InputError(f"{path} not found")

    partition_mw = options.partition_mw
    if partition_mw is None:
        partition_mw = read_power(options.figures, options.macro, options.signoff_dir)
        if partition_mw is None:
            raise InputError(f"no {options.macro} power_mw in {options.signoff_dir or options.figures}")

    units, die, parts, via_defs, wires, placed = read_def(options.def_file, options.macro)
    size, origin, pins = read_lef(options.lef, options.macro)
    feeds = read_feeds(options.feeds)
    for name, x0, y0, _ in parts:
        if x0 < die[0] or y0 < die[1] or x0 + size[0] * units > die[2] or y0 + size[1] * units > die[3]:
            raise InputError(f"{name} lies outside the die area")

    # Spine, the gaps between the rows of partitions
    rows = sorted({(y, y + round(size[1] * units)) for _, _, y, _ in parts})
    merged = []
    for low, high in rows:
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    gaps = [(first[1], second[0]) for first, second in zip(merged, merged[1:])]

    # The top's figure holds the partitions at their own power, so only the rest is the top's
    top_mw = options.top_mw
    top_source = "argument"
    if top_mw is None:
        chip_mw = read_power(options.figures, "age_engine", options.signoff_dir)
        if chip_mw is None:
            top_mw, top_source = 5.6, "default"
        else:
            top_mw = chip_mw - len(parts) * partition_mw
            top_source = f"{options.figures}, {chip_mw:.4f} mW less the partitions"
            if top_mw < 0:
                raise InputError(f"age_engine power {chip_mw:.4f} mW is below its partitions' {len(parts) * partition_mw:.4f} mW")
    if top_mw > 0 and not gaps:
        raise InputError("no spine between rows of partitions for the top's own power")

    partition_amp = partition_mw * 1e-3 / options.supply
    top_amp = top_mw * 1e-3 / options.supply

    out(f"Static IR drop of the top, {options.supply:.3f} V supply, limit {options.limit_pct:.2f} %")
    out("")
    out(f"design      {options.def_file}")
    out(f"abstract    {options.lef}")
    out(f"feeds       {options.feeds}, one in {options.feed_stride}")
    out(f"resistance  {options.layer_rc}, widths from {options.tech_lef}")
    out("")
    widths = {"M6": {round(abs(y2 - y1), 3) for net in NETS for _, y1, _, y2 in pins[net]},
              "M7": set()}
    for net in NETS:
        for layer, width, *_ in wires[net]:
            if layer in widths:
                widths[layer].add(width / units)
    out(f"{'layer':<6} {'min width':>10} {'at min width':>14} {'sheet':>13} {'width':>8} {'wire':>13}")
    for layer in ("M6", "M7"):
        for width in sorted(widths[layer]):
            out(f"{layer:<6} {ohms.min_width[layer]:7.3f} um {ohms.wire[layer]:7.4f} ohm/um "
                f"{ohms.wire[layer] * ohms.min_width[layer]:6.4f} ohm/sq {width:5.3f} um "
                f"{ohms.per_um(layer, width):6.4f} ohm/um")
    out(f"{'V6':<6} {ohms.cut:.3f} ohm per cut")
    out("")
    out(f"partitions  {len(parts)} x {partition_mw:.4f} mW = {partition_amp * 1e3:.3f} mA each")
    cells = None
    if options.cell_power:
        xs, ys, watts, cells_mw = cell_draw(options, partition_mw)
        cells = (xs, ys, watts)
        out(f"cells       {len(watts)} points, {cells_mw:.4f} mW, from {options.cell_power}")
    out(f"top         {top_mw:.4f} mW ({top_source}) = {top_amp * 1e3:.3f} mA over the M7 straps in the spine")
    out("")

    worst = {}
    distributions = ["even"] + (["placed"] if cells else [])
    failed = False
    for net in NETS:
        straps = []
        strips = []
        for layer, width, x1, y1, x2, y2 in wires[net]:
            if layer == "M7" and x1 == x2:
                straps.append(Strap(x1, min(y1, y2), max(y1, y2), width))
            elif layer == "M6" and y1 == y2:
                strips.append(Strip(y1, min(x1, x2), max(x1, x2), width, "top"))
        if not straps:
            raise InputError(f"no M7 strap of {net} in {options.def_file}")

        pin_length = {}
        for name, x0, y0, orient in parts:
            for x1, y1, x2, y2 in pins[net]:
                corners = [place_point(x - origin[0], y - origin[1], size[0], size[1], orient)
                           for x, y in ((x1, y1), (x2, y2))]
                low = round((x0 / units + min(c[0] for c in corners)) * units)
                high = round((x0 / units + max(c[0] for c in corners)) * units)
                y_centre = round((y0 / units + sum(c[1] for c in corners) / 2.0) * units)
                width = round(abs(y2 - y1) * units)
                strips.append(Strip(y_centre, low, high, width, name))
                pin_length[name] = pin_length.get(name, 0) + (high - low)
        loads = {name: partition_amp * units / length for name, length in pin_length.items()}

        spine_length = 0
        for strap in straps:
            for low, high in gaps:
                spine_length += max(0, min(strap.high, high) - max(strap.low, low))
        spine = [(low, high, top_amp * units / spine_length) for low, high in gaps] if spine_length and top_amp else []

        net_feeds = feeds[net][::options.feed_stride]
        network, missing, arrays = build_net(straps, strips, net_feeds, placed[net], via_defs, units, ohms, loads, spine)
        drop, feed_current, steps = network.solve()
        drawn = sum(network.load.values())

        out(f"{net}: {len(straps)} M7 straps, {len(strips)} M6 strips, {len(net_feeds)} feed points, "
            f"{len(network.where)} nodes, {len(network.edges)} resistors, {steps} solver steps")
        out(f"{net}: drawn {drawn * 1e3:.3f} mA, delivered by the feed points {feed_current * 1e3:.3f} mA")
        out(f"{net}: V6 arrays of {', '.join(f'{cuts} cuts at {count} crossings' for cuts, count in sorted(arrays.items()))}")
        if missing:
            out(f"{net}: {len(missing)} strap and strip crossings without a V6 array, first at "
                f"({missing[0][0]:.3f}, {missing[0][1]:.3f})")
        if abs(feed_current - drawn) > 1e-6 * drawn:
            raise InputError(f"{net}: feed current does not balance the load")

        solved = {"even": (drop, max(network.load.values()))}
        if cells:
            # Same network, with each cell's current at its nearest crossing
            network.load = dict(network.top_load)
            draw_cells(network, parts, size, origin, cells, options.supply, units)
            placed_drop, placed_current, placed_steps = network.solve()
            placed_drawn = sum(network.load.values())
            out(f"{net}: placed cells drawn {placed_drawn * 1e3:.3f} mA, delivered {placed_current * 1e3:.3f} mA, "
                f"{placed_steps} solver steps")
            if abs(placed_current - placed_drawn) > 1e-6 * placed_drawn or abs(placed_drawn - drawn) > 1e-6 * drawn:
                raise InputError(f"{net}: placed cells do not balance the load")
            solved["placed"] = (placed_drop, max(network.load.values()))

        out("")
        heading = "".join(f" {'worst ' + kind:>14} {'%':>6}   {'at x, y (um)':>18}" for kind in distributions)
        out(f"{net + ' drop (mV)':<14}{heading}")
        per_part = {kind: {} for kind in distributions}
        for kind in distributions:
            values = solved[kind][0]
            for node, (x, y, layer, owner) in enumerate(network.where):
                if layer == "M6" and owner in loads:
                    if owner not in per_part[kind] or values[node] > per_part[kind][owner][0]:
                        per_part[kind][owner] = (values[node], x, y)
        for name, _, _, _ in parts:
            line = f"{name:<14}"
            for kind in distributions:
                value, x, y = per_part[kind][name]
                line += f" {value * 1e3:14.3f} {100 * value / options.supply:6.3f}   {x:8.3f}, {y:8.3f}"
            out(line)
        line = f"{'any node':<14}"
        for kind in distributions:
            top_drop = max(solved[kind][0])
            line += f" {top_drop * 1e3:14.3f} {100 * top_drop / options.supply:6.3f}   {'':18}"
        out(line)
        out(f"{'most at a node':<14}" + "".join(f" {solved[kind][1] * 1e3:11.3f} mA {'':27}" for kind in distributions))
        for kind in distributions:
            name = max(per_part[kind], key=lambda key: per_part[kind][key][0])
            worst[(net, kind)] = (name,) + per_part[kind][name]
        out("")

    for (net, kind), (name, value, x, y) in worst.items():
        percent = 100 * value / options.supply
        label = net if kind == "even" else f"{net}_{kind}"
        text = (f"ir_drop_{label} {value * 1e3:.3f} mV {percent:.3f} % of {options.supply:.3f} V "
                f"at ({x:.3f}, {y:.3f}) um in {name}")
        if percent <= options.limit_pct:
            out(f"ok   {text}, limit {options.limit_pct:.2f} %")
        else:
            out(f"MISS {text} > {options.limit_pct:.2f} %")
            failed = True
    return failed


def main():
    options = arguments()
    lines = []

    def out(text):
        print(text)
        lines.append(text)

    try:
        if options.self_test:
            if not self_test(resistances(options)):
                print("FAIL top_ir self-test")
                return 1
            print("PASS top_ir self-test")
            return 0
        failed = run(options, out)
        out("FAIL top_ir" if failed else "PASS top_ir")
        status = 1 if failed else 0
    except (InputError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        out(f"FAIL top_ir: {error}")
        status = 1
    if options.report:
        os.makedirs(os.path.dirname(options.report) or ".", exist_ok=True)
        with open(options.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
