#!/usr/bin/env python3
import argparse
import decimal
import json
import math
import re
import sys

parser = argparse.ArgumentParser(description="Static IR drop of the partition and the top, added per rail.")
parser.add_argument("part", nargs="?", default="build/signoff/fdeq_part/report.json")
parser.add_argument("top", nargs="?", default="build/signoff/fdeq_top/report.json")
args = parser.parse_args()

RAILS = ["VDD", "VSS"]
LIMIT = decimal.Decimal("3")  # percent of the supply, both levels together
problems = []


def level(path):
    """Worst drop of each rail in one sign-off report, in percent of the supply."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        problems.append(f"{path}: cannot be read ({error})")
        return None, {}
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        problems.append(f"{path}: holds no checks")
        return None, {}

    # CHECK STATUS
    check = report["checks"].get("ir")
    if "ir" in (report.get("not_run") or []) or not isinstance(check, dict):
        problems.append(f"{path}: the ir check did not run")
        return report.get("top"), {}
    if check.get("status") not in ("pass", "fail"):
        problems.append(f"{path}: the ir check ended as {check.get('status')!r}")

    # RAIL ITEMS
    # An item reads "0.90357 % (at most 1), 6.33 mV at INSTANCE (X, Y)". Its
    # value has five significant digits, so it is read as a decimal and the
    # sums are exact.
    drops = {}
    named = set()
    for item in check.get("items") or []:
        name = str(item.get("name", ""))
        if not name.startswith("drop/"):
            continue
        rail = name[len("drop/"):]
        named.add(rail)
        text = str(item.get("text", ""))
        if item.get("status") not in ("pass", "fail"):
            problems.append(f"{path}: no drop was measured on {rail} ({text})")
            continue
        match = re.match(r"\s*(\S+) % \(at most ", text)
        try:
            value = decimal.Decimal(match.group(1)) if match else None
        except decimal.InvalidOperation:
            value = None
        if value is None or not value.is_finite() or value < 0:
            problems.append(f"{path}: cannot read the drop of {rail} from {text!r}")
            continue
        drops[rail] = value
    for rail in RAILS:
        if rail not in named:
            problems.append(f"{path}: the ir check has no item drop/{rail}")

    # FIGURE
    # The figure is the worst rail at full precision. A report whose items
    # disagree with it is refused, because the items were then misread.
    figure = (check.get("figures") or {}).get("ir_drop_pct", {})
    precise = figure.get("value") if isinstance(figure, dict) else None
    if not isinstance(precise, (int, float)) or isinstance(precise, bool) or not math.isfinite(precise):
        problems.append(f"{path}: the ir check gives no figure ir_drop_pct")
    elif drops and set(RAILS) <= drops.keys():
        worst = float(max(drops.values()))
        if abs(worst - precise) > 1e-4 * max(abs(precise), 1e-3):
            problems.append(f"{path}: the worst rail drop {worst:g} % differs from ir_drop_pct {precise:g} %")
    return report.get("top"), drops


part_name, part = level(args.part)
top_name, top = level(args.top)
if part_name is not None and part_name == top_name:
    problems.append(f"both reports are of {part_name}")

# SUM PER RAIL
# The two worst drops may lie at different places, so adding them is the conservative bound.
print(f"{'rail':<6}{'partition %':>13}{'top %':>9}{'sum %':>9}{'limit %':>9}  result")
failed = bool(problems)
for rail in RAILS + sorted((part.keys() | top.keys()) - set(RAILS)):
    if rail in part and rail in top:
        total = part[rail] + top[rail]
        verdict = "PASS" if total <= LIMIT else "FAIL"
        numbers = [str(part[rail]), str(top[rail]), str(total)]
    else:
        verdict = "FAIL"
        numbers = [str(rail_drops[rail]) if rail in rail_drops else "-" for rail_drops in (part, top)] + ["-"]
    failed = failed or verdict == "FAIL"
    print(f"{rail:<6}{numbers[0]:>13}{numbers[1]:>9}{numbers[2]:>9}{LIMIT:>9}  {verdict}")

for problem in problems:
    print(f"FAIL {problem}")
print(f"{'FAIL' if failed else 'PASS'} static IR drop of both levels added, at most {LIMIT} % per rail")
sys.exit(1 if failed else 0)
