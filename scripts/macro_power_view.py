#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_power_view.py
# Macro Liberty views for the power and IR runs
# ----------------------------------------------------------------------------
"""Write a copy of a memory macro's Liberty view without its own power.

The power and IR runs charge each memory macro the fixed figure of the Design
Plan, section 10, which the sign-off limits add to every instance. The kit's
views carry internal power on every pin and a cell leakage of their own, so
both are taken out here: every internal_power group is removed and
cell_leakage_power is set to 0. Timing, pins and every other group are kept
line for line, which the written view is checked for.
"""

import argparse
import re
import sys
import tempfile
from pathlib import Path

GROUP_START = re.compile(r"^\s*internal_power\s*\(\s*\)\s*\{")
LEAKAGE = re.compile(r"^(\s*cell_leakage_power\s*:\s*)[-+0-9.eE]+(\s*;.*)$")


class ViewError(Exception):
    pass


# ----------------------------------------------------------------------------
# Conversion
# ----------------------------------------------------------------------------

def strip_power(lines):
    """Return the kept lines and the counts of removed groups and leakages."""
    kept = []
    groups = 0
    leakages = 0
    depth = 0
    for number, line in enumerate(lines, 1):
        if depth:
            depth += line.count("{") - line.count("}")
            if depth < 0:
                raise ViewError(f"line {number}: unbalanced braces in an internal_power group")
            continue
        if GROUP_START.match(line):
            groups += 1
            depth = line.count("{") - line.count("}")
            if depth == 0:
                continue
            if depth < 0:
                raise ViewError(f"line {number}: unbalanced braces in an internal_power group")
            continue
        match = LEAKAGE.match(line)
        if match:
            leakages += 1
            line = f"{match.group(1)}0{match.group(2)}\n" if line.endswith("\n") else f"{match.group(1)}0{match.group(2)}"
        kept.append(line)
    if depth:
        raise ViewError("the file ends inside an internal_power group")
    return kept, groups, leakages


def check_view(source, written):
    """The written view must be the source less whole lines, but for leakage."""
    position = 0
    for line in written:
        if line.lstrip().startswith("/*") and "macro_power_view.py" in line:
            continue
        if "internal_power" in line:
            raise ViewError("an internal_power group is left in the view")
        expected = line
        if LEAKAGE.match(line):
            expected = None
        while position < len(source):
            candidate = source[position]
            position += 1
            if expected is None and LEAKAGE.match(candidate):
                break
            if candidate == expected:
                break
        else:
            raise ViewError(f"line not in the kit's view, or out of order: {line.strip()}")
    if sum(line.count("{") for line in written) != sum(line.count("}") for line in written):
        raise ViewError("the written view has unbalanced braces")


def convert(source_path, out_path):
    source = Path(source_path).read_text().splitlines(keepends=True)
    kept, groups, leakages = strip_power(source)
    if groups == 0:
        raise ViewError(f"{source_path}: no internal_power group found")
    if leakages != 1:
        raise ViewError(f"{source_path}: {leakages} cell_leakage_power lines, expected 1")
    header = (f"/* Written by scripts/macro_power_view.py from {Path(source_path).name}: "
              f"{groups} internal power groups removed and cell leakage set to 0 */\n")
    written = [header] + kept
    check_view(source, written)
    Path(out_path).parent.mkdir(parents=True, exist_ok=True)
    Path(out_path).write_text("".join(written))
    return groups


# ----------------------------------------------------------------------------
# Self-test on bad inputs
# ----------------------------------------------------------------------------

GOOD = """library(test) {
cell(mem) {
    pin(clk) {
        direction : input;
        internal_power(){
            rise_power(t) { values ("1.3"); }
        }
    }
    cell_leakage_power : 128.900;
}
}
"""


def self_test():
    cases = {
        "no group": GOOD.replace("internal_power", "timing_power"),
        "open group": GOOD.replace("            rise_power(t) { values (\"1.3\"); }\n        }\n", ""),
        "no leakage": GOOD.replace("    cell_leakage_power : 128.900;\n", ""),
    }
    with tempfile.TemporaryDirectory() as folder:
        good = Path(folder) / "good.lib"
        good.write_text(GOOD)
        convert(good, Path(folder) / "good_out.lib")
        text = (Path(folder) / "good_out.lib").read_text()
        if "internal_power" in text or "cell_leakage_power : 0;" not in text:
            raise ViewError("self-test: the good view was not converted")
        for name, body in cases.items():
            bad = Path(folder) / "bad.lib"
            bad.write_text(body)
            try:
                convert(bad, Path(folder) / "bad_out.lib")
            except ViewError:
                continue
            raise ViewError(f"self-test: a bad input passed ({name})")
        try:
            check_view(GOOD.splitlines(keepends=True), ["library(test) {\n", "    extra : 1;\n", "}\n"])
        except ViewError:
            pass
        else:
            raise ViewError("self-test: a line not in the source passed the check")
    print("pass  macro_power_view self-test")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", help="the kit's Liberty view")
    parser.add_argument("--out", help="the view to write")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            self_test()
            return 0
        if not args.lib or not args.out:
            parser.error("--lib and --out are needed")
        groups = convert(args.lib, args.out)
        print(f"pass  {Path(args.out).name}: {groups} internal_power groups removed, leakage 0")
    except (ViewError, OSError) as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
