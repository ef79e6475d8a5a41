#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="SLVT share of the standard cells placed in a DEF.")
parser.add_argument("defs", nargs="+")
parser.add_argument("--max", type=float, default=28.0, help="largest share allowed, in percent")
args = parser.parse_args()

# COMPONENTS
# A component line reads "- NAME MASTER ...". Physical cells (taps, fill,
# decaps) are counted apart, because they carry no logic.
component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
status = 0
for path in args.defs:
    logic = {"SL": 0, "L": 0, "R": 0}
    others = 0
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        print(f"FAIL {path}: {error.strerror}")
        status = 1
        continue
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = component.match(line)
            if not match:
                continue
            master = match.group(1)
            flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if flavour and not physical.match(master):
                logic[flavour.group(1)] += 1
            else:
                others += 1
    total = sum(logic.values())
    if not inside or total == 0:
        print(f"FAIL {path}: no standard cells found")
        status = 1
        continue
    share = 100.0 * logic["SL"] / total
    verdict = "PASS" if share <= args.max else "FAIL"
    print(f"{verdict} {path}: SLVT {logic['SL']} of {total} logic cells, {share:.1f}% (at most {args.max:g}%); "
          f"LVT {logic['L']}, RVT {logic['R']}, {others} other cells and macros")
    if verdict == "FAIL":
        status = 1
sys.exit(status)
