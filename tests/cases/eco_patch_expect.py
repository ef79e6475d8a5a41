#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Holds an ECO patch to the registers it must name.")
parser.add_argument("patch")
parser.add_argument("--removed", action="append", default=[])
parser.add_argument("--new", action="append", default=[])
args = parser.parse_args()

KEYS = ["changed_registers", "new_registers", "removed_registers", "add_nets", "add_insts",
        "connect", "clock", "remove_insts", "remove_nets"]

try:
    with open(args.patch) as handle:
        patch = json.load(handle)
except (OSError, ValueError) as error:
    sys.exit(f"error: {args.patch} cannot be read ({error})")

problems = [f"key {key} is missing" for key in KEYS if not isinstance(patch.get(key), list)]
problems += [f"key {key} is not expected" for key in patch if key not in KEYS]
if not problems:
    if args.removed or args.new:
        for name in args.removed:
            if name not in patch["removed_registers"]:
                problems.append(f"{name} is not reported as removed")
        for name in args.new:
            if name not in patch["new_registers"]:
                problems.append(f"{name} is not reported as new")
        if sorted(patch["removed_registers"]) != sorted(args.removed):
            problems.append(f"removed registers are {patch['removed_registers']}")
        if sorted(patch["new_registers"]) != sorted(args.new):
            problems.append(f"new registers are {patch['new_registers']}")
    else:
        problems += [f"{key} holds {len(patch[key])} entries" for key in KEYS if patch[key]]

for problem in problems:
    print(f"FAIL {args.patch}: {problem}")
if problems:
    sys.exit(1)
print(f"PASS {args.patch}")
