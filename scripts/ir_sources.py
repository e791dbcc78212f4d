#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_sources.py
# Where the sign-off IR check draws each partition's current
# ----------------------------------------------------------------------------

import argparse
import csv
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from top_ir import InputError, read_def, read_lef, NETS  # noqa: E402

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def need(path):
    if not os.path.exists(path):
        raise InputError(f"{path} not found")
    return path


def read_script(path):
    text = open(need(path)).read()
    volts = re.search(r'^set ::so::volts "([^"]+)"', text, re.M)
    watts = re.search(r'^set ::so::watts \[list (.*)\]$', text, re.M)
    if not volts or not watts:
        raise InputError(f"supply voltage or instance power not found in {path}")
    pairs = re.findall(r'"((?:[^"\\]|\\.)*)" "([^"]+)"', watts.group(1))
    if not pairs:
        raise InputError(f"instance power list of {path} is empty")
    feeds = re.search(r'^set ::so::sources \[list (.*)\]$', text, re.M)
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', feeds.group(1)) if feeds else []
    if not boxes:
        raise InputError(f"feed points not found in {path}")
    # Names are Tcl strings, so brackets and dollars carry a backslash
    watts = {re.sub(r"\\(.)", r"\1", name): float(value) for name, value in pairs}
    return float(volts.group(1)), watts, [(layer, *map(int, box)) for layer, *box in boxes]


def rows(path, header):
    with open(need(path), newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != header:
            raise InputError(f"{path} does not start with the header {','.join(header)}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise InputError(f"{path} line {number} has {len(row)} fields, not {len(header)}")
            yield number, row


def to_dbu(text, units, path, number):
    try:
        return round(float(text) * units)
    except ValueError:
        raise InputError(f"{path} line {number}: {text!r} is not a number")


def read_segments(path, units, boxes):
    # Only nodes inside a partition are kept, to bound the memory
    edges = {}
    count = 0
    for number, row in rows(path, CURRENT_HEADER):
        ends = [(row[0], to_dbu(row[1], units, path, number), to_dbu(row[2], units, path, number)),
                (row[3], to_dbu(row[4], units, path, number), to_dbu(row[5], units, path, number))]
        try:
            amp = float(row[6])
        except ValueError:
            raise InputError(f"{path} line {number}: current {row[6]!r} is not a number")
        count += 1
        for this, other in (ends, ends[::-1]):
            if owner(this, boxes):
                edges.setdefault(this, []).append((other, amp))
    if not count:
        raise InputError(f"{path} holds no segment")
    return edges, count


def owner(node, boxes):
    for name, (x1, y1, x2, y2) in boxes.items():
        if x1 <= node[1] <= x2 and y1 <= node[2] <= y2:
            return name
    return None


# ----------------------------------------------------------------------------
# Current sources
# ----------------------------------------------------------------------------

def balances(amps, tolerance):
    # Kirchhoff at a node that takes nothing: some split of its segments
    # into inflow and outflow must cancel.
    top = max(amps)
    for signs in itertools.product((1, -1), repeat=len(amps) - 1):
        if abs(amps[0] + sum(sign * amp for sign, amp in zip(signs, amps[1:]))) <= tolerance * top:
            return True
    return False


def sources(edges, boxes, feeds, tolerance):
    found = {name: [] for name in boxes}
    unread = []
    for node, links in edges.items():
        amps = [amp for _, amp in links]
        if len(amps) > 1 and balances(amps, tolerance):
            continue
        if any(layer == node[0] and x1 <= node[1] <= x2 and y1 <= node[2] <= y2 for layer, x1, y1, x2, y2 in feeds):
            continue
        # A source node that joins only wires of its own layer, with no via,
        # takes the current of all of its segments.
        if any(other[0] != node[0] for other, _ in links):
            unread.append(node)
            continue
        nearest = min(abs(other[1] - node[1]) + abs(other[2] - node[2]) for other, _ in links)
        found[owner(node, boxes)].append((node, sum(amps), nearest))
    return found, unread


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def arguments():
    parser = argparse.ArgumentParser(description="Current sources of the partitions in a sign-off IR output.")
    parser.add_argument("--ir", required=True, help="ir folder of a sign-off run")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="age_partition")
    parser.add_argument("--tolerance-pct", type=float, default=0.5)
    parser.add_argument("--nodes", action="store_true", help="list every source node")
    parser.add_argument("--report")
    return parser.parse_args()


def run(options, out):
    units, _, parts, _, _, _ = read_def(need(options.def_file), options.macro)
    size, _, _ = read_lef(need(options.lef), options.macro)
    boxes = {name: (x, y, x + round(size[0] * units), y + round(size[1] * units)) for name, x, y, _ in parts}
    failed = False

    for net in NETS:
        volts, watts, feeds = read_script(os.path.join(options.ir, f"{net}.tcl"))
        terminals = {}
        for number, row in rows(os.path.join(options.ir, f"{net}.voltage.csv"), VOLTAGE_HEADER):
            if row[0] in boxes:
                terminals[row[0]] = (row[2], float(row[3]), float(row[4]), float(row[5]))
        edges, count = read_segments(os.path.join(options.ir, f"{net}.current.csv"), units, boxes)
        found, unread = sources(edges, boxes, feeds, 1e-3)

        out(f"{net}: {count} segments, {volts:.3f} V, {sum(watts.values()) * 1e3:.3f} mW charged in all")
        if unread:
            node = unread[0]
            out(f"MISS {net} {len(unread)} unbalanced nodes joined by vias, not read, first {node[0]} "
                f"({node[1] / units:.3f}, {node[2] / units:.3f})")
            failed = True
        out(f"{'partition':<14} {'nodes':>5} {'x (um)':>9} {'y from':>9} {'y to':>9} {'least mA':>9} "
            f"{'most mA':>8} {'sum mA':>9} {'charged mA':>10} {'next node um':>12}   terminal")
        for name, _, _, _ in parts:
            nodes = sorted(found[name], key=lambda item: (item[0][2], item[0][1]))
            if name not in watts:
                out(f"MISS {net} {name} has no power in {net}.tcl")
                failed = True
                continue
            charged = watts[name] / volts
            if not nodes:
                out(f"MISS {net} {name} no node takes current")
                failed = True
                continue
            total = sum(amp for _, amp, _ in nodes)
            columns = sorted({node[1] for node, _, _ in nodes})
            x_text = f"{columns[0] / units:9.3f}" if len(columns) == 1 else f"{len(columns):>3} places"
            terminal = terminals.get(name)
            terminal_text = (f"{terminal[0]} ({terminal[1]:.3f}, {terminal[2]:.3f}) {terminal[3]:.6f} V"
                             if terminal else "none")
            out(f"{name:<14} {len(nodes):5d} {x_text} {nodes[0][0][2] / units:9.3f} {nodes[-1][0][2] / units:9.3f} "
                f"{min(amp for _, amp, _ in nodes) * 1e3:9.3f} {max(amp for _, amp, _ in nodes) * 1e3:8.3f} "
                f"{total * 1e3:9.3f} {charged * 1e3:10.3f} {min(near for _, _, near in nodes) / units:12.3f}   "
                f"{terminal_text}")
            if options.nodes:
                for node, amp, near in nodes:
                    out(f"node {net} {name} {node[0]} ({node[1] / units:.3f}, {node[2] / units:.3f}) "
                        f"{amp * 1e3:.3f} mA, {near / units:.3f} um from the next node")
            gap = 100 * abs(total - charged) / charged
            text = f"sources_{net} {name} {total * 1e3:.3f} mA at {len(nodes)} nodes of {charged * 1e3:.3f} mA charged"
            if gap <= options.tolerance_pct:
                out(f"ok   {text}, {gap:.3f} % apart")
            else:
                out(f"MISS {text}, {gap:.3f} % apart > {options.tolerance_pct:.2f} %")
                failed = True
        out("")
    return failed


def main():
    options = arguments()
    lines = []

    def out(text):
        print(text)
        lines.append(text)

    try:
        failed = run(options, out)
        out("FAIL ir_sources" if failed else "PASS ir_sources")
        status = 1 if failed else 0
    except (InputError, OSError, ValueError, KeyError) as error:
        out(f"FAIL ir_sources: {error}")
        status = 1
    if options.report:
        os.makedirs(os.path.dirname(options.report) or ".", exist_ok=True)
        with open(options.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
