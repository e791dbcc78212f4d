#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py
# Consistency of one level's hand-off views
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile

CORNERS = ("slow", "typical", "fast")

misses = []


def report(ok, name, text):
    print(f"{'ok  ' if ok else 'MISS'} {name}: {text}")
    if not ok:
        misses.append(name)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;")


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def read_netlist(path):
    modules = []
    ports = {}
    with open(path) as file:
        for line in file:
            if line.startswith("module "):
                modules.append(line.split()[1].rstrip("("))
            elif line.startswith("endmodule") and len(modules) == 1:
                break
            match = DECLARATION.match(line)
            if match and len(modules) == 1:
                for bit in bits(match.group(4).lstrip("\\"), match.group(2), match.group(3)):
                    ports[bit] = match.group(1)
    return modules, ports


# ----------------------------------------------------------------------------
# Abstract and routed die
# ----------------------------------------------------------------------------

def read_lef(path):
    macro, size, pins = None, None, {}
    pin, direction, use = None, None, "SIGNAL"
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif words[0] == "DIRECTION" and pin:
                direction = words[1].lower()
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                if use not in ("POWER", "GROUND"):
                    pins[pin] = direction
                pin = None
    return macro, size, pins


def read_die(path):
    units = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                corners = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                return ((corners[2] - corners[0]) / units, (corners[3] - corners[1]) / units)
    return None


# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# Each library is read by OpenSTA, which lists the cell's port bits
STA_SCRIPT = """
read_liberty {path}
foreach pin [get_lib_pins -of_objects [get_lib_cells */{cell}]] {{
    puts "port [get_name $pin] [get_property $pin direction]"
}}
"""


def sta_ports(path, cell):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(STA_SCRIPT.format(path=os.path.abspath(path), cell=cell))
    try:
        run = subprocess.run(["sta", "-no_init", "-exit", script.name], capture_output=True, text=True)
    finally:
        os.unlink(script.name)
    ports = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "port":
            ports[words[1]] = words[2]
    errors = [line for line in (run.stdout + run.stderr).splitlines() if line.startswith("Error")]
    # A bus is listed with its bits, and only the bits are ports
    buses = {name.split("[")[0] for name in ports if "[" in name}
    return run.returncode, errors, {name: way for name, way in ports.items() if name not in buses}


TOKEN = re.compile(r'/\*.*?\*/|\\\s*\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []


def parse_liberty(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("/*", "\\"))]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("}", ";"):
            if token == "}":
                stack.pop()
            position += 1
        elif tokens[position + 1] == ":":
            stack[-1].attributes[token] = tokens[position + 2].strip('"')
            position += 3
        elif tokens[position + 1] == "(":
            end = tokens.index(")", position)
            names = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, names)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(token, []).append(names)
                position = end + 1
        else:
            raise SyntaxError(f"unexpected {token!r} before {tokens[position + 1]!r}")
    return root


ARC_TABLES = {"rising_edge": ("cell_rise", "cell_fall"),
              "setup_rising": ("rise_constraint", "fall_constraint"),
              "hold_rising": ("rise_constraint", "fall_constraint")}


class Table:
    def __init__(self, axes, values):
        self.axes = axes
        self.values = values

    def at(self, point):
        # Linear between index points on each axis, held at the ends
        weights = [(0, 1.0)]
        for variable, indices in self.axes:
            value = min(max(point.get(variable, indices[0]), indices[0]), indices[-1])
            upper = next((i for i, index in enumerate(indices) if index >= value), len(indices) - 1)
            lower = max(upper - 1, 0)
            span = indices[upper] - indices[lower]
            part = (value - indices[lower]) / span if span else 0.0
            weights = [(offset * len(indices) + index, weight * share) for offset, weight in weights
                       for index, share in ((lower, 1.0 - part), (upper, part)) if share]
        return sum(self.values[offset] * weight for offset, weight in weights)


def read_arcs(path):
    with open(path) as file:
        library = parse_liberty(file.read()).groups[0]
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            axes = []
            for number in (1, 2, 3):
                variable = group.attributes.get(f"variable_{number}")
                if variable:
                    indices = group.attributes[f"index_{number}"][0][0]
                    axes.append((variable, [float(index) for index in indices.split(",")]))
            templates[group.names[0]] = axes
    cell = next(group for group in library.groups if group.kind == "cell")
    arcs = {}

    def walk(group):
        for pin in group.groups:
            if pin.kind not in ("pin", "bus"):
                continue
            for timing in pin.groups:
                kind = timing.attributes.get("timing_type") if timing.kind == "timing" else None
                for table in timing.groups if kind in ARC_TABLES else []:
                    if table.kind in ARC_TABLES[kind]:
                        # An arc with an sdf_cond holds the early times
                        side = "early" if "sdf_cond" in timing.attributes else "late"
                        key = (pin.names[0], timing.attributes.get("related_pin"), kind, side, table.kind)
                        values = [float(value) for row in table.attributes["values"][0] for value in row.split(",")]
                        arcs[key] = Table(templates.get(table.names[0], []), values)
            walk(pin)

    walk(cell)
    return library.names[0], cell.names[0], arcs


def points(tables):
    # Every index point of the slow table inside the range that all corners
    # share. The corners index their tables at different slews and loads.
    grid = [{}]
    for variable, indices in tables[0].axes:
        ranges = [dict(table.axes).get(variable) for table in tables]
        low = max(values[0] for values in ranges if values)
        high = min(values[-1] for values in ranges if values)
        inside = sorted({min(max(index, low), high) for index in indices})
        grid = [dict(point, **{variable: index}) for point in grid for index in inside]
    return grid


def ordered(tables, holds=None):
    for point in points(tables):
        slow, typical, fast = (table.at(point) + (hold.at(point) if holds else 0.0)
                               for table, hold in zip(tables, holds or tables))
        if not slow > typical > fast:
            return False
    return True


def check_order(level, models):
    keys = set(models["slow"])
    same = all(set(models[corner]) == keys for corner in CORNERS)
    report(same, "arcs", f"{len(keys)} tables in each corner" if same else
           "the corners hold different arcs: " + ", ".join(f"{c} {len(models[c])}" for c in CORNERS))
    keys = sorted(keys.intersection(*(models[corner] for corner in CORNERS)))

    # Clock-to-output, late and early, over the whole of its tables
    delays = [key for key in keys if key[2] == "rising_edge"]
    wrong = [key for key in delays if not ordered([models[corner][key] for corner in CORNERS])]
    report(not wrong and delays, "order clock_to_output",
           f"{len(delays) - len(wrong)} of {len(delays)} tables slow > typical > fast"
           + (f", first miss {wrong[0][0]} {wrong[0][3]} {wrong[0][4]}" if wrong else ""))

    # A setup time is the data delay less the clock delay, which can shrink
    # or change sign from corner to corner. Setup and hold added leave only
    # the spreads of both delays and the register's own window, which grow
    # with delay, so the window is what is ordered.
    setups = [key for key in keys if key[2] == "setup_rising"]
    hold_of = lambda key: key[:2] + ("hold_rising",) + key[3:]
    windows = [key for key in setups if all(hold_of(key) in models[corner] for corner in CORNERS)]
    lone = sorted({key[0] for key in setups if key not in windows})
    wrong = [key for key in windows if not ordered([models[c][key] for c in CORNERS],
                                                   [models[c][hold_of(key)] for c in CORNERS])]
    report(not wrong and windows, "order setup_window",
           f"{len(windows) - len(wrong)} of {len(windows)} setup tables with their hold slow > typical > fast"
           + (f", first miss {wrong[0][0]} {wrong[0][4]}" if wrong else ""))
    if lone:
        print(f"note setup without hold, not ordered: {' '.join(lone)}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(folder, names):
    listed = {}
    path = os.path.join(folder, "MANIFEST.txt")
    if os.path.exists(path):
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) == 3 and not line.startswith("#"):
                    listed[words[0]] = (int(words[1]), words[2])
    for name in names:
        file = os.path.join(folder, name)
        if not os.path.exists(file) or os.path.getsize(file) == 0:
            report(False, f"file {name}", "missing or empty")
        elif listed.get(name) != (os.path.getsize(file), sha256(file)):
            report(False, f"file {name}", "size or sum differs from MANIFEST.txt")
        else:
            report(True, f"file {name}", f"{os.path.getsize(file)} bytes, as listed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, help="the level's hand-off folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
    args = parser.parse_args()
    level, folder = args.level, args.views
    view = lambda suffix: os.path.join(folder, level + suffix)

    names = [level + suffix for suffix in (".gds", ".lef", "_slow.lib", "_typical.lib", "_fast.lib", ".v", ".spef")]
    check_manifest(folder, names + ["func.sdc", "shift.sdc"])

    modules, ports = read_netlist(view(".v"))
    report(modules[:1] == [level] and ports, "netlist",
           f"modules {' '.join(modules) or 'none'}, {len(ports)} port bits")

    macro, size, pins = read_lef(view(".lef"))
    die = read_die(args.def_file)
    report(macro == level, "lef macro", f"{macro}")
    report(size is not None and die is not None and all(abs(a - b) < 1e-3 for a, b in zip(size, die)),
           "lef size", f"{size} against the routed die {die}")
    report(pins == ports, "lef ports",
           f"{len(pins)} signal pins" + ("" if pins == ports else
           f", {len(set(ports) - set(pins))} missing, {len(set(pins) - set(ports))} extra,"
           f" {sum(1 for p in pins if p in ports and pins[p] != ports[p])} turned"))

    models = {}
    for corner in CORNERS:
        path = view(f"_{corner}.lib")
        status, errors, found = sta_ports(path, level)
        report(status == 0 and not errors and found, f"liberty {corner}",
               f"read by OpenSTA with {len(found)} port bits" if status == 0 and not errors and found
               else f"exit {status}, {' '.join(errors[:2]) or 'no cell ' + level}")
        report(found == ports, f"liberty {corner} ports",
               "as the netlist" if found == ports else
               f"{len(set(ports) - set(found))} missing, {len(set(found) - set(ports))} extra")
        library, cell, models[corner] = read_arcs(path)
        report(library == f"{level}_{corner}" and cell == level, f"liberty {corner} name",
               f"library {library}, cell {cell}")
    check_order(level, models)

    print(f"{'PASS' if not misses else 'FAIL'} check_views {level}"
          + (f": {len(misses)} misses" if misses else ""))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
