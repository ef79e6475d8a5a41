#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Table of the flat timing sessions, one for each mode and corner.")
parser.add_argument("folder", type=Path, help="folder that holds MODE_CORNER.tsv and MODE_CORNER.log")
parser.add_argument("--modes", default="func shift")
parser.add_argument("--corners", default="slow fast")
args = parser.parse_args()

COLUMNS = ["mode", "corner", "check", "scope", "value", "limit", "result", "note"]
REQUIRED = [("setup_wns", "all"), ("setup_tns", "all"), ("hold_wns", "all"), ("unannotated", "all"),
            ("clock_balance", "clk")]
REQUIRED_FUNC = [("insertion_max", "partitions"), ("insertion_skew", "partitions")]


def last_error(log):
    if not log.is_file():
        return "no log"
    lines = log.read_text(errors="replace").splitlines()
    for mark in ("error:", "[ERROR", "Error"):
        found = [line for line in lines if line.startswith(mark)]
        if found:
            return found[0]
    return lines[-1] if lines else "empty log"


def read_session(path):
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["value"]:
            row["value"] = float(row["value"])
            if not math.isfinite(row["value"]):
                raise ValueError(f"{path}:{number}: {row['check']} of {row['scope']} is {row['value']}")
        rows[(row["check"], row["scope"])] = row
    return rows


def figure(rows, check, scope):
    row = rows.get((check, scope))
    if row is None or row["value"] == "":
        return "-"
    return f"{row['value']:.1f}"


# SESSIONS
failures = []
sessions = {}
for mode in args.modes.split():
    for corner in args.corners.split():
        name = f"{mode}_{corner}"
        path = args.folder / f"{name}.tsv"
        if not path.is_file():
            failures.append(f"{mode} {corner}: no result, {last_error(args.folder / f'{name}.log')}")
            continue
        try:
            rows = read_session(path)
        except ValueError as error:
            failures.append(f"{mode} {corner}: unreadable result, {error}")
            continue
        required = REQUIRED + (REQUIRED_FUNC if mode == "func" else [])
        missing = [f"{check} of {scope}" for check, scope in required + [("complete", "")] if (check, scope) not in rows]
        if missing:
            failures.append(f"{mode} {corner}: result lacks {', '.join(missing)}")
        for check, scope in required:
            row = rows.get((check, scope))
            if row and row["value"] == "" and row["result"] != "skipped":
                failures.append(f"{mode} {corner}: {check} of {scope} has no figure")
        for row in rows.values():
            if row["result"] in ("FAIL", "skipped") and row["check"] != "complete":
                failures.append(f"{mode} {corner}: {row['check']} of {row['scope']} {row['result']}"
                                f" ({row['value'] if row['value'] != '' else 'no figure'}, limit {row['limit']})")
        sessions[(mode, corner)] = rows

# TABLE
# Times are in ps. Insertion and skew count the registers of all eight
# partitions together, and are measured in functional mode only. Balance is
# the top's mean clk arrival minus the partitions' mean.
print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} "
      f"{'insertion':>10} {'skew':>6} {'balance':>8} {'unannotated':>12}  result")
for (mode, corner), rows in sessions.items():
    result = rows.get(("complete", ""), {}).get("result", "FAIL")
    print(f"{mode:<6} {corner:<6} {figure(rows, 'setup_wns', 'all'):>10} {figure(rows, 'setup_tns', 'all'):>11} "
          f"{figure(rows, 'hold_wns', 'all'):>9} {figure(rows, 'insertion_max', 'partitions'):>10} "
          f"{figure(rows, 'insertion_skew', 'partitions'):>6} {figure(rows, 'clock_balance', 'clk'):>8} "
          f"{figure(rows, 'unannotated', 'all'):>12}  {result}")

print()
for (mode, corner), rows in sessions.items():
    for check in ("setup_wns", "hold_wns"):
        row = rows.get((check, "all"))
        if row:
            print(f"{mode} {corner} worst {check.split('_')[0]}: {row['note']}")

if failures:
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"flat timing: FAIL ({len(failures)} items)")
    sys.exit(1)
print("flat timing: PASS")
