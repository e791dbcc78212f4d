#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py
# Threshold-voltage mix of a final netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|SL|R))\s+\S+\s*\(")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def count(netlist):
    flavours = Counter()
    with open(netlist) as file:
        for line in file:
            match = CELL.match(line)
            if match and not match.group(1).startswith(("TAPCELL", "FILLER")):
                flavours[FLAVOURS[match.group(2)]] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slvt-limit-pct", type=float, default=32.0)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    failed = False
    for netlist in args.netlists:
        try:
            flavours = count(netlist)
        except OSError as error:
            print(f"FAIL {netlist}: {error}")
            failed = True
            continue
        cells = sum(flavours.values())
        if cells == 0:
            print(f"FAIL {netlist}: no cells of the kit found")
            failed = True
            continue
        shares = "  ".join(f"{name} {100.0 * flavours[name] / cells:5.1f}%" for name in ("LVT", "SLVT", "RVT"))
        slvt = 100.0 * flavours["SLVT"] / cells
        verdict = "ok  " if slvt <= args.slvt_limit_pct else "MISS"
        failed |= verdict == "MISS"
        print(f"{verdict} {netlist}: {cells} cells  {shares}  (SLVT at most {args.slvt_limit_pct:.1f}%)")

    print("FAIL vt_share" if failed else "PASS vt_share")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
