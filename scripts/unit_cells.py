#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_cells.py
# Cells and area of each RTL unit, by netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Units of each level
# ----------------------------------------------------------------------------

# The first pattern that matches a cell's hierarchical name gives its unit.
PARTITION_UNITS = [
    (r"g_bank\[\d+\]\.u_bank\.", "macros"),
    (r"u_age_unit\.g_macro\[\d+\]\.u_age_ram\.u_macro$", "macros"),
    (r"g_bank\[\d+\]\.u_queue\.", "bank queues"),
    (r"u_overflow_flags\.", "overflow flags"),
    (r"u_hit_ingress\.", "hit ingress"),
    (r"u_bitmap_return\.", "bitmap return"),
    (r"u_age_unit\.u_held_store\.", "held store"),
    (r"u_age_unit\.(reread_|u_reread_)", "reread pipeline"),
    (r"u_age_unit\.", "age unit"),
    (r"u_delete_relay\.", "delete relay"),
    (r"u_sweep_control\.", "sweep control"),
    (r"u_init\.", "init"),
    (r"u_counters\.", "counters"),
    (r"u_ring_node\.", "ring node"),
    (r"u_registers\.", "partition registers"),
    (r"u_snapshot\.", "counter snapshot"),
    (r"u_full_age_crossing\.", "configuration copy"),
    (r"u_(main_reset|ring_reset|busy)_sync\.", "synchronizers"),
]

ENGINE_UNITS = [
    (r"u_partition\d+$", "partitions"),
    (r"u_sequencer\.", "sweep sequencer"),
    (r"g_column\[\d+\]\.", "column nodes"),
    (r"u_merge\.", "merge"),
    (r"u_delete_queue\.", "delete queue"),
    (r"u_learn_filter\.", "learn filter"),
    (r"u_learn_fifo\.", "learn FIFO"),
    (r"u_notify\.", "notify interface"),
    (r"u_broadcast\.", "delete broadcast"),
    (r"u_counters\.", "counters"),
    (r"u_ring_node\.", "ring node"),
    (r"u_reset\.", "reset and init"),
]

LEVELS = {"age_partition": PARTITION_UNITS, "age_engine": ENGINE_UNITS}

# Units whose cells are not counted as the level's own
APART = {"macros", "partitions"}

# ----------------------------------------------------------------------------
# Cells added by the layout
# ----------------------------------------------------------------------------

# Restructured logic (remap) replaces cells of the units and is attributed
# with them. Fill is counted but kept out of every total.
LAYOUT_CELLS = [
    (r"FILLER_", "fill"),
    (r"(TAP_TAPCELL_ROW_|PHY_EDGE_ROW_)", "taps and end caps"),
    (r"(clkbuf_|clk_(ring_)?(trunk|tap)_|clock_delay_|eco_clock_delay_|sram_clock_buffer_|clone_|clkgate_enable)",
     "clock tree"),
    (r"hold\d", "hold buffers"),
    (r"(input|output)\d", "port buffers"),
    (r"(rebuffer|load_slew|max_length|max_cap|split|wire)\d", "repair buffers"),
    (r"scan_out_buffer_", "scan output buffers"),
    (r"u_partition\d+_\d+$", "partition pin ties"),
    (r"remap\d", None),
]

ANONYMOUS = re.compile(r"^_\d+_$")


def classify(name, units):
    for pattern, unit in units:
        if pattern.match(name):
            return unit
    return None


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"area": 0.0, "pins": {}, "class": ""}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def plain_name(text):
    # Verilog escapes a name with a leading backslash, DEF each bracket
    return text.lstrip("\\").replace("\\", "").strip()


def read_verilog(path):
    cells = {}
    nets = defaultdict(list)
    ports = {}
    with open(path) as file:
        text = file.read()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        direction, _, high, low, name = match.groups()
        if high is None:
            ports[name] = direction.upper()
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction.upper()
    for name, direction in ports.items():
        nets[name].append((None, name))
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = plain_name(name)
        cells[name] = master
        for pin, signal in connection.findall(body):
            for net in signal.strip("{} ").split(","):
                net = plain_name(net)
                if net and "'" not in net:
                    nets[net].append((name, pin))
    return cells, nets, ports


def read_def(path):
    cells = {}
    nets = defaultdict(list)
    ports = {}
    section = None
    statement = []
    endpoint = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                statement = [line]
            else:
                statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            name = plain_name(body.split()[1])
            if section == "COMPONENTS":
                cells[name] = body.split()[2]
            elif section == "PINS":
                found = re.search(r"\+\s*DIRECTION\s+(\w+)", body)
                ports[name] = found.group(1) if found else "INPUT"
            else:
                connections = body.split(" + ")[0]
                for instance, pin in endpoint.findall(connections):
                    if instance == "PIN":
                        nets[name].append((None, plain_name(pin)))
                    else:
                        nets[name].append((plain_name(instance), pin))
    return cells, nets, ports


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------

def attribute(cells, nets, ports, masters, units, layout, anchor=None):
    row = {}
    by_name = {}
    for name, master in cells.items():
        unit = classify(name, units)
        if unit is not None and (anchor is None or anchor(master)):
            row[name] = unit
            by_name[name] = True
            continue
        if unit is not None:
            row[name] = None
            continue
        category = classify(name, layout)
        if category is not None:
            row[name] = category
            continue
        if not ANONYMOUS.match(name) and not name.startswith("remap"):
            row[name] = "other"
            continue
        row[name] = None

    def is_output(instance, pin):
        if instance is None:
            return ports.get(pin, "INPUT") == "INPUT"
        master = masters.get(cells.get(instance, ""))
        return master is not None and master["pins"].get(pin) == "OUTPUT"

    # Anchors are the cells of a unit, each one bit of a cone
    anchors = {name: index for index, name in enumerate(n for n in cells if by_name.get(n))}
    passing = [name for name in cells if name not in by_name]
    fanout = defaultdict(set)
    fanin = defaultdict(set)
    for net, ends in nets.items():
        drivers = [end for end in ends if is_output(*end)]
        if len(drivers) != 1:
            continue
        driver = drivers[0][0]
        for instance, pin in ends:
            if instance is None or instance == driver:
                continue
            if driver is not None:
                fanout[driver].add(instance)
                fanin[instance].add(driver)

    # Cones stop at anchors and pass through every other cell
    def cones(edges):
        cone = {}
        pending = {name: sum(1 for other in edges[name] if other not in anchors and other in cells)
                   for name in passing}
        ready = [name for name, count in pending.items() if count == 0]
        reverse = fanout if edges is fanin else fanin
        while ready:
            name = ready.pop()
            bits = 0
            for other in edges[name]:
                if other in anchors:
                    bits |= 1 << anchors[other]
                elif other in cone:
                    bits |= cone[other]
            cone[name] = bits
            for other in reverse[name]:
                if other in pending and other not in anchors:
                    pending[other] -= 1
                    if pending[other] == 0:
                        ready.append(other)
        return cone

    cone_in = cones(fanin)
    cone_out = cones(fanout)
    masks = defaultdict(int)
    for name, index in anchors.items():
        masks[row[name]] |= 1 << index
    order = [unit for _, unit in units if unit not in APART]

    for name in passing:
        if row[name] is None:
            row[name] = choose(cone_in.get(name, 0), cone_out.get(name, 0), masks, order) or "unattributed"
    return row, by_name


# A cell goes to the unit that holds the largest share of the anchors of its
# fan-in cone plus that of its fan-out cone. Raw anchor counts would give the
# bank queues' merge logic to the hit ingress, whose 68 flops feed them all.
def choose(cone_in, cone_out, masks, order):
    best = None
    best_score = 0.0
    inputs = cone_in.bit_count() or 1
    outputs = cone_out.bit_count() or 1
    for unit in order:
        score = (cone_in & masks[unit]).bit_count() / inputs + (cone_out & masks[unit]).bit_count() / outputs
        if score > best_score:
            best, best_score = unit, score
    return best


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def is_flop(master):
    return re.match(r"(DFF|SDF|ASYNC_DFF)", master) is not None


def is_state(master):
    return re.match(r"(DFF|SDF|ICG|fake|age_partition)", master) is not None


# The rule is tried on a netlist whose logic cells carry their units' names.
# Each such cell is attributed as if it had none and compared with its name.
def check_rule(path, level, masters, least_pct):
    units = [(re.compile(pattern), unit) for pattern, unit in LEVELS[level]]
    layout = [(re.compile(pattern), category) for pattern, category in LAYOUT_CELLS]
    cells, nets, ports = read_verilog(path)
    row, _ = attribute(cells, nets, ports, masters, units, layout, anchor=is_state)
    agree = 0
    tried = 0
    for name, master in cells.items():
        unit = classify(name, units)
        if unit is None or is_state(master):
            continue
        tried += 1
        agree += row[name] == unit
    share = 100.0 * agree / tried if tried else 0.0
    print(f"attribution rule on {path}: {agree} of {tried} named logic cells ({share:.1f}%) "
          "get the unit of their name")
    print()
    return tried > 0 and (least_pct is None or share >= least_pct)


def tally(path, level, masters):
    units = [(re.compile(pattern), unit) for pattern, unit in LEVELS[level]]
    layout = [(re.compile(pattern), category) for pattern, category in LAYOUT_CELLS]
    reader = read_def if path.endswith(".def") else read_verilog
    cells, nets, ports = reader(path)
    row, by_name = attribute(cells, nets, ports, masters, units, layout)
    rows = defaultdict(lambda: {"cells": 0, "named": 0, "flops": 0, "area": 0.0})
    for name, master in cells.items():
        if is_flop(master) and row[name] not in APART:
            flops = rows["flops, in the rows above"]
            flops["cells"] += 1
            flops["flops"] += 1
            flops["area"] += masters[master]["area"] if master in masters else 0.0
        entry = rows[row[name]]
        entry["cells"] += 1
        entry["named"] += 1 if by_name.get(name) else 0
        entry["flops"] += 1 if is_flop(master) else 0
        entry["area"] += masters[master]["area"] if master in masters else 0.0
    missing = sorted({master for master in cells.values() if master not in masters})
    return rows, missing


def print_stage(stage, path, level, masters):
    rows, missing = tally(path, level, masters)
    unit_order = [unit for _, unit in LEVELS[level] if unit not in APART]
    unit_order = list(dict.fromkeys(unit_order)) + ["unattributed"]
    added = [category for _, category in LAYOUT_CELLS if category not in (None, "fill")] + ["other"]
    print(f"{level}, {stage} ({path})")
    print()
    print(f"{'row':<26}{'cells':>8}{'by name':>9}{'flops':>8}{'area (um2)':>12}")
    total = {"cells": 0, "named": 0, "flops": 0, "area": 0.0}
    for name in unit_order + added:
        entry = rows.get(name)
        if entry is None or entry["cells"] == 0:
            continue
        print(f"{name:<26}{entry['cells']:>8}{entry['named']:>9}{entry['flops']:>8}{entry['area']:>12.1f}")
        for key in total:
            total[key] += entry[key]
    print(f"{'total':<26}{total['cells']:>8}{total['named']:>9}{total['flops']:>8}{total['area']:>12.1f}")
    for name in ["flops, in the rows above"] + sorted(APART | {"fill"}):
        entry = rows.get(name)
        if entry is not None and entry["cells"]:
            label = name if name.endswith("above") else name + ", not in total"
            print(f"{label:<26}{entry['cells']:>8}{'':>9}{entry['flops'] or '':>8}{entry['area']:>12.1f}")
    if missing:
        print(f"masters without a LEF view: {' '.join(missing)}")
    print()
    return total, missing


# ----------------------------------------------------------------------------
# Kinds of cell
# ----------------------------------------------------------------------------

# Each cell of the level, macros and fill left out, by what it is: the
# layout's own additions by their names (as LAYOUT_CELLS), the rest by
# master.
KINDS = ["scan flops", "plain flops", "clock gates", "logic", "tie cells",
         "port buffers", "repair buffers", "clock tree", "hold buffers",
         "scan output buffers", "partition pin ties", "taps and end caps"]


def kind_of(row, master):
    if row in KINDS:
        return row
    if master.startswith("SDF"):
        return "scan flops"
    if re.match(r"(DFF|ASYNC_DFF)", master):
        return "plain flops"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith("TIE"):
        return "tie cells"
    return "logic"


def print_kinds(stage, path, level, masters):
    units = [(re.compile(pattern), unit) for pattern, unit in LEVELS[level]]
    layout = [(re.compile(pattern), category) for pattern, category in LAYOUT_CELLS]
    reader = read_def if path.endswith(".def") else read_verilog
    cells, nets, ports = reader(path)
    row, _ = attribute(cells, nets, ports, masters, units, layout)
    rows = defaultdict(lambda: {"cells": 0, "area": 0.0})
    for name, master in cells.items():
        if row[name] in APART or row[name] == "fill":
            continue
        entry = rows[kind_of(row[name], master)]
        entry["cells"] += 1
        entry["area"] += masters[master]["area"] if master in masters else 0.0
    print(f"{level}, {stage} by kind ({path})")
    print()
    print(f"{'kind':<26}{'cells':>8}{'area (um2)':>12}")
    total = {"cells": 0, "area": 0.0}
    for name in KINDS:
        entry = rows.get(name)
        if entry is None or entry["cells"] == 0:
            continue
        print(f"{name:<26}{entry['cells']:>8}{entry['area']:>12.1f}")
        for key in total:
            total[key] += entry[key]
    print(f"{'total':<26}{total['cells']:>8}{total['area']:>12.1f}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--stage", action="append", default=[], required=True,
                        help="NAME=NETLIST, a Verilog or DEF file")
    parser.add_argument("--check-rule", action="append", default=[],
                        help="LEVEL=NETLIST, a Verilog netlist with hierarchical names on its logic cells")
    parser.add_argument("--least-pct", type=float, help="least agreement that the rule check must reach")
    parser.add_argument("--kinds", action="store_true", help="also tabulate each stage by kind of cell")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    stages = [stage.split("=", 1) for stage in args.stage]
    sources = ", ".join(dict.fromkeys(path for _, path in stages))
    checks = [check.split("=", 1) for check in args.check_rule]
    checked = "".join(f", {path}" for _, path in checks if path not in sources)
    print(f"Generated by scripts/unit_cells.py from {sources}{checked}. Do not edit.")
    print()
    failed = False
    for level, path in checks:
        try:
            failed |= not check_rule(path, level, masters, args.least_pct)
        except OSError as error:
            print(f"FAIL {path}: {error}")
            failed = True
    for stage, path in stages:
        try:
            total, missing = print_stage(stage, path, args.level, masters)
            if args.kinds:
                print_kinds(stage, path, args.level, masters)
        except OSError as error:
            print(f"FAIL {path}: {error}")
            failed = True
            continue
        # A cell that no LEF view sizes would leave its area out unnoticed
        standard = [master for master in missing if master not in ("age_partition",)]
        if total["cells"] == 0 or standard:
            print(f"FAIL {path}: no cells, or cells without area")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
