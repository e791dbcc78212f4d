#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_floorplan.py
# Final layout held to a frozen floorplan
# ----------------------------------------------------------------------------

import argparse
import collections
import sys

SUPPLY_NETS = ("VDD", "VSS")
SHOWN = 10


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def statements(lines):
    """Yield the token list of each statement up to the section's END line."""
    tokens = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and not tokens:
            return
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            elif word.endswith(";") and not word.startswith('"'):
                tokens.append(word[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    raise DefError("a section has no END line")


def points(tokens, start):
    """Read '( x y )' groups from start. A '*' repeats the previous value."""
    found = []
    index = start
    previous = None
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        if previous is not None:
            values = [previous[n] if value == "*" and n < len(previous) else value
                      for n, value in enumerate(values)]
        previous = values
        found.append(tuple(values))
        index = close + 1
    return found, index


def read_row(tokens):
    # ROW name site x y orient [DO n BY m] [STEP sx sy]
    if len(tokens) < 6:
        raise DefError("short ROW statement: " + " ".join(tokens))
    name, site, x, y, orient = tokens[1:6]
    rest = tokens[6:]
    repeat = step = ()
    if "DO" in rest:
        at = rest.index("DO")
        repeat = (rest[at + 1], rest[at + 3])
    if "STEP" in rest:
        at = rest.index("STEP")
        step = (rest[at + 1], rest[at + 2])
    return name, (site, x, y, orient, repeat, step)


def read_component(tokens):
    name, master = tokens[1], tokens[2]
    status = origin = orient = None
    for index, token in enumerate(tokens):
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("FIXED", "PLACED", "COVER"):
            status = tokens[index + 1]
            origin = (tokens[index + 3], tokens[index + 4])
            orient = tokens[index + 6]
            break
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] == "UNPLACED":
            status = "UNPLACED"
            break
    return name, (master, status, origin, orient)


def read_pin(tokens):
    """A pin as its net, direction, use and ports, each port with its shapes and place."""
    name = tokens[1]
    fields = {}
    ports = []
    shapes = []
    place = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key in ("NET", "DIRECTION", "USE"):
            fields[key] = tokens[index + 2]
            index += 3
        elif key == "SPECIAL":
            fields[key] = True
            index += 2
        elif key == "PORT":
            if shapes or place:
                ports.append((tuple(sorted(shapes)), place))
            shapes, place = [], None
            index += 2
        elif key == "LAYER":
            layer = tokens[index + 2]
            at = index + 3
            extra = []
            while tokens[at] != "(":
                extra.append(tokens[at])
                at += 1
            corners, at = points(tokens, at)
            shapes.append(("LAYER", layer, tuple(extra), tuple(corners)))
            index = at
        elif key == "POLYGON":
            layer = tokens[index + 2]
            at = index + 3
            extra = []
            while tokens[at] != "(":
                extra.append(tokens[at])
                at += 1
            corners, at = points(tokens, at)
            shapes.append(("POLYGON", layer, tuple(extra), tuple(corners)))
            index = at
        elif key == "VIA":
            corners, at = points(tokens, index + 3)
            shapes.append(("VIA", tokens[index + 2], (), tuple(corners)))
            index = at
        elif key in ("FIXED", "PLACED", "COVER"):
            corners, at = points(tokens, index + 2)
            place = (key, corners[0], tokens[at])
            index = at + 1
        else:
            index += 2
    if shapes or place:
        ports.append((tuple(sorted(shapes)), place))
    return name, (fields.get("NET"), fields.get("DIRECTION"), fields.get("USE"),
                  bool(fields.get("SPECIAL")), tuple(ports))


def read_special_net(tokens):
    """Wires keyed by layer, width and points, and vias keyed by name and point."""
    wires = collections.Counter()
    vias = collections.Counter()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and (
                token == "NEW" or tokens[index - 1] == "+"):
            at = index + 1
            if token == "SHIELD":
                at += 1
            layer, width = tokens[at], tokens[at + 1]
            at += 2
            while at < len(tokens) and tokens[at] == "+" and tokens[at + 1] in ("SHAPE", "STYLE", "MASK"):
                at += 3
            path = []
            previous = None
            while at < len(tokens):
                if tokens[at] == "(":
                    close = tokens.index(")", at)
                    values = tokens[at + 1:close]
                    if previous is not None:
                        values = [previous[n] if value == "*" and n < len(previous) else value
                                  for n, value in enumerate(values)]
                    previous = values
                    path.append(tuple(values))
                    at = close + 1
                elif tokens[at] == "MASK":
                    at += 2
                elif tokens[at] in ("NEW", "+", ";"):
                    break
                else:
                    if previous is None:
                        raise DefError("via without a point in special net " + tokens[1])
                    vias[(tokens[at], tuple(previous[:2]))] += 1
                    at += 1
            if len(path) > 1:
                wires[(layer, width, tuple(path))] += 1
            index = at
        elif token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("RECT", "POLYGON"):
            at = index + 2
            layer = tokens[at]
            at += 1
            while tokens[at] != "(":
                at += 1
            corners, at = points(tokens, at)
            wires[(layer, tokens[index + 1], tuple(corners))] += 1
            index = at
        else:
            index += 1
    return tokens[1], (wires, vias)


READERS = {
    "COMPONENTS": read_component,
    "PINS": read_pin,
    "SPECIALNETS": read_special_net,
}


def read_sections(design, lines):
    for line in lines:
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "UNITS":
            design["units"] = words[3]
        elif keyword == "DIEAREA":
            corners, _ = points(words, 1)
            design["die"] = tuple(corners)
        elif keyword == "ROW":
            name, row = read_row(words)
            design["rows"][name] = row
        elif keyword == "VIAS":
            for tokens in statements(lines):
                design["vias"][tokens[1]] = tuple(tokens[2:])
            design["sections"] = design.get("sections", set()) | {"VIAS"}
        elif keyword in READERS:
            reader = READERS[keyword]
            table = design[keyword]
            for tokens in statements(lines):
                if not tokens or tokens[0] != "-":
                    raise DefError(f"unparsed {keyword} statement: {' '.join(tokens[:8])}")
                if keyword == "SPECIALNETS" and tokens[1] not in SUPPLY_NETS:
                    continue
                try:
                    name, item = reader(tokens)
                except (IndexError, ValueError):
                    raise DefError(f"unparsed {keyword} statement: {' '.join(tokens[:8])}")
                table[name] = item
            design["sections"] = design.get("sections", set()) | {keyword}
        elif keyword in ("NETS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
                         "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES"):
            for line in lines:
                if line.split()[:2] == ["END", keyword]:
                    break
            else:
                raise DefError(f"{keyword} has no END line")


def read_def(path):
    design = {"rows": {}, "vias": {}, "COMPONENTS": {}, "PINS": {}, "SPECIALNETS": {}}
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    with handle:
        try:
            read_sections(design, iter(handle))
        except DefError as error:
            raise DefError(f"{path}: {error}")
    for needed in ("die", "units"):
        if needed not in design:
            raise DefError(f"{path} has no {needed.upper()} statement")
    for needed in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if needed not in design.get("sections", set()):
            raise DefError(f"{path} has no {needed} section")
    return design


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.failed = False

    def item(self, passed, text, details=()):
        self.lines.append(("ok  " if passed else "MISS") + "  " + text)
        if not passed:
            self.failed = True
        details = list(details)
        for detail in details[:SHOWN]:
            self.lines.append("        " + detail)
        if len(details) > SHOWN:
            self.lines.append(f"        and {len(details) - SHOWN} more")


def show_points(corners):
    return " ".join("(" + " ".join(corner) + ")" for corner in corners)


def compare_die(report, start, final):
    report.item(start["units"] == final["units"],
                f"units: {final['units']} per micron, start {start['units']}")
    report.item(start["die"] == final["die"],
                f"die area: {show_points(final['die'])}, start {show_points(start['die'])}")


def compare_rows(report, start, final):
    start_rows, final_rows = start["rows"], final["rows"]
    report.item(len(start_rows) == len(final_rows),
                f"rows: {len(final_rows)}, start {len(start_rows)}")
    start_sites = collections.Counter(row[0] for row in start_rows.values())
    final_sites = collections.Counter(row[0] for row in final_rows.values())
    report.item(start_sites == final_sites,
                "row sites: " + ", ".join(f"{site} {count}" for site, count in sorted(final_sites.items())))
    moved = [f"{name}: {' '.join(map(str, start_rows[name]))} now "
             + (" ".join(map(str, final_rows[name])) if name in final_rows else "missing")
             for name in sorted(start_rows) if final_rows.get(name) != start_rows[name]]
    added = [f"{name}: added" for name in sorted(set(final_rows) - set(start_rows))]
    report.item(not moved and not added,
                f"row origins: {len(start_rows) - len(moved)} of {len(start_rows)} rows in place",
                moved + added)


def describe_pin(pin):
    net, direction, use, special, ports = pin
    parts = [f"net {net}", f"direction {direction}"]
    for shapes, place in ports:
        for kind, layer, extra, corners in shapes:
            parts.append(f"{kind} {layer} {show_points(corners)}")
        if place:
            parts.append(f"{place[0]} ({' '.join(place[1])}) {place[2]}")
    return ", ".join(parts)


def compare_pins(report, start, final):
    start_pins, final_pins = start["PINS"], final["PINS"]
    wrong = []
    for name in sorted(start_pins):
        if name not in final_pins:
            wrong.append(f"{name}: missing")
        elif final_pins[name] != start_pins[name]:
            wrong.append(f"{name}: {describe_pin(final_pins[name])}; start {describe_pin(start_pins[name])}")
    added = [f"{name}: added" for name in sorted(set(final_pins) - set(start_pins))]
    report.item(not wrong and not added,
                f"pins: {len(start_pins) - len(wrong)} of {len(start_pins)} with the start's direction, "
                f"layers, shapes and place, {len(added)} added",
                wrong + added)


def compare_instances(report, start, final):
    placed = {name: item for name, item in start["COMPONENTS"].items() if item[1] in ("FIXED", "PLACED")}
    final_cells = final["COMPONENTS"]
    groups = collections.defaultdict(lambda: [0, []])
    for name in sorted(placed):
        master, status, origin, orient = placed[name]
        group = groups[master]
        group[0] += 1
        other = final_cells.get(name)
        if other is None:
            group[1].append(f"{name}: missing")
        elif (other[0], other[2], other[3]) != (master, origin, orient):
            group[1].append(f"{name}: {other[0]} at ({' '.join(other[2] or ('-',))}) {other[3]}, "
                            f"start {master} at ({' '.join(origin)}) {orient}")
        elif other[1] not in ("FIXED", "PLACED"):
            group[1].append(f"{name}: {other[1]}, start {status}")
    for master in sorted(groups):
        count, wrong = groups[master]
        report.item(not wrong, f"instances of {master}: {count - len(wrong)} of {count} in place", wrong)


def compare_grid(report, start, final):
    for net in SUPPLY_NETS:
        if net not in start["SPECIALNETS"]:
            report.item(False, f"supply net {net}: not in the start")
            continue
        if net not in final["SPECIALNETS"]:
            report.item(False, f"supply net {net}: not in the final layout")
            continue
        start_wires, start_vias = start["SPECIALNETS"][net]
        final_wires, final_vias = final["SPECIALNETS"][net]

        missing = start_wires - final_wires
        added = final_wires - start_wires
        report.item(not missing and not added,
                    f"{net} shapes: {sum(start_wires.values()) - sum(missing.values())} of "
                    f"{sum(start_wires.values())} present, {sum(added.values())} added",
                    [f"missing {layer} width {width} {show_points(path)}"
                     for (layer, width, path) in sorted(missing)]
                    + [f"added {layer} width {width} {show_points(path)}"
                       for (layer, width, path) in sorted(added)])

        start_types = collections.Counter()
        final_types = collections.Counter()
        for (name, _), count in start_vias.items():
            start_types[name] += count
        for (name, _), count in final_vias.items():
            final_types[name] += count
        for name in sorted(set(start_types) | set(final_types)):
            report.item(start_types[name] == final_types[name],
                        f"{net} vias {name}: {final_types[name]}, start {start_types[name]}")
        lost = start_vias - final_vias
        report.item(not lost,
                    f"{net} via places: {sum(start_vias.values()) - sum(lost.values())} of "
                    f"{sum(start_vias.values())} as in the start",
                    [f"missing {name} at ({' '.join(point)})" for (name, point) in sorted(lost)])

        changed = [name for name in sorted(start_types)
                   if start["vias"].get(name) != final["vias"].get(name)]
        report.item(not changed,
                    f"{net} via definitions: {len(start_types) - len(changed)} of {len(start_types)} as in the start",
                    [f"{name}: definition differs or is missing" for name in changed])


def main():
    parser = argparse.ArgumentParser(description="Compare a final DEF with its frozen floorplan.")
    parser.add_argument("--start", required=True, help="frozen floorplan DEF")
    parser.add_argument("--final", required=True, help="final layout DEF")
    parser.add_argument("--report", help="report file; standard output without it")
    arguments = parser.parse_args()

    report = Report()
    try:
        start = read_def(arguments.start)
        final = read_def(arguments.final)
    except DefError as error:
        report.item(False, f"read: {error}")
        start = final = None

    if start is not None:
        report.lines.append(f"# start {arguments.start}")
        report.lines.append(f"# final {arguments.final}")
        compare_die(report, start, final)
        compare_rows(report, start, final)
        compare_pins(report, start, final)
        compare_instances(report, start, final)
        compare_grid(report, start, final)

    report.lines.append("FAIL" if report.failed else "PASS")
    text = "\n".join(report.lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
