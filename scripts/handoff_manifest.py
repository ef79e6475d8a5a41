#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Manifest of the hand-off views of both levels.")
parser.add_argument("--views", required=True, type=pathlib.Path)
parser.add_argument("--runs", required=True, type=pathlib.Path)
parser.add_argument("--run", required=True, help="label of the run that writes the set")
parser.add_argument("--corners", default="slow typical fast")
parser.add_argument("--modes", default="func shift")
parser.add_argument("--extraction-rules", default="")
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()

LEVELS = {"fdeq_part": "partition", "fdeq_top": "top"}
PROCESS = {"slow": "SS", "typical": "TT", "fast": "FF"}
corners = args.corners.split()
modes = args.modes.split()
problems = []

# Placeholders that earlier sets carried instead of a run.
NO_RUN = {"", "unrecorded", "not recorded"}


def fail(message):
    problems.append(message)


# RUN LABEL
run = args.run.strip()
if run.lower() in NO_RUN or not run.isprintable():
    print(f"error: the run label {args.run!r} names no run. Give the run that writes the set as HANDOFF_RUN.",
          file=sys.stderr)
    sys.exit(1)


def commit():
    """The checkout's commit, marked + where it has uncommitted changes."""
    root = pathlib.Path(__file__).resolve().parent.parent
    try:
        head = subprocess.run(["git", "-C", str(root), "rev-parse", "--short=12", "HEAD"],
                              check=True, capture_output=True, text=True).stdout.strip()
        changes = subprocess.run(["git", "-C", str(root), "status", "--porcelain"],
                                 check=True, capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + ("+" if changes else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# EXPECTED FILES
# name: (view, corner, mode)
expected = {}
for design in LEVELS:
    expected[f"{design}/{design}.gds"] = ("GDS", "", "")
    expected[f"{design}/{design}.lef"] = ("LEF", "", "")
    expected[f"{design}/{design}.v"] = ("netlist", "", "")
    for corner in corners:
        expected[f"{design}/{design}_{corner}.lib"] = ("Liberty", corner, "")
    for corner in corners:
        expected[f"{design}/{design}_{corner}.spef"] = ("SPEF", corner, "")
    for mode in modes:
        for corner in corners:
            expected[f"{design}/{design}_{mode}_{corner}.sdc"] = ("SDC", corner, mode)

found = sorted(str(path.relative_to(args.views)) for path in args.views.glob("*/*") if path.is_file())
for name in found:
    if name not in expected:
        fail(f"{name} is not a view of the set")
for name in expected:
    if name not in found:
        fail(f"{name} is missing")

# FILES
rows = []
digests = {}
for name in expected:
    path = args.views / name
    if not path.is_file():
        continue
    view, corner, mode = expected[name]
    digests[name] = sha256(path)
    stamp = args.runs / name
    if not stamp.is_file():
        fail(f"{name} has no run record in {args.runs}")
        continue
    made_commit, _, made_run = stamp.read_text().rstrip("\n").partition("\t")
    if made_run.strip().lower() in NO_RUN:
        fail(f"{name} was copied without a run label. Remove it and build the set again with HANDOFF_RUN.")
        continue
    level = LEVELS[name.split("/")[0]]
    corner_text = f"{corner} ({PROCESS[corner]})" if corner else ""
    rows.append([f"``{name}``", level, view, corner_text, mode, str(path.stat().st_size),
                 f"``{digests[name]}``", made_commit, made_run])

# EXTRACTION RULES
# One rule set is one file with one density model. Every corner's SPEF is
# then the same extraction, and must be the same file.
rule_files = [pathlib.Path(name) for name in args.extraction_rules.split()]
models = 0
for rules in rule_files:
    try:
        models += len(re.findall(r"^DensityModel\s+\d+", rules.read_text(errors="replace"), re.MULTILINE))
    except OSError as error:
        fail(f"extraction rules {rules}: {error}")
if len(rule_files) != 1 or models != 1:
    fail(f"the kit has {len(rule_files)} extraction rule files with {models} models, "
         "so each corner needs its own extraction, which this set does not make")
for design in LEVELS:
    spef_digests = {digests.get(f"{design}/{design}_{corner}.spef") for corner in corners}
    if len(spef_digests) != 1:
        fail(f"the SPEF files of {design} differ between corners, although the kit has one rule set")

if problems:
    for problem in problems:
        print(f"error: {problem}", file=sys.stderr)
    sys.exit(1)

# MANIFEST
headers = ["File", "Level", "View", "Corner", "Mode", "Bytes", "SHA-256", "Commit", "Run"]
widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(len(headers))]
rule = "  ".join("=" * width for width in widths)


def line(cells):
    return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()


rules_name = rule_files[0].name
text = f"""Leonids-FDEQ hand-off views
===========================

:Run: {run}
:Commit: {commit()}

These are the views of the Leonids-FDEQ block on ASAP7 for chip integration:
the hardened partition ``fdeq_part``, of which the top holds eight instances,
and the top ``fdeq_top``. This file is written by
``scripts/handoff_manifest.py`` in ``make handoff``, and is not edited by hand.

Contents
--------

- Each level has its GDS, its LEF abstract and its final netlist.
- Liberty, SPEF and SDC are given at the slow (SS), typical (TT) and fast (FF)
  corners.
- The SDC is given for the functional mode (``func``) and the scan shift mode
  (``shift``) at each corner. The port budgets count from the mean clock
  arrival at the registers, and the constraints resolve that to one reference
  register at each corner, so every corner has its own file.
- Every SDC stands alone. It sources no file and names no path, and a second
  timing session gave the same worst setup and hold slack from it as from
  the project constraints, within 0.5 ps.

The kit has one set of extraction rules (``{rules_name}``, one model), so
each level was extracted once. The SPEF file of every corner is a copy of
that extraction, as the equal checksums show, so the corners share their
parasitics.

Files
-----

The run and commit at the head of this file are those of the call that wrote
the manifest. Each file's own row gives the run label (``HANDOFF_RUN``) and
the commit of the call that copied it, which can be an earlier one when the
file had not changed. A commit marked + had uncommitted changes.

{rule}
{line(headers)}
{rule}
""" + "\n".join(line(row) for row in rows) + f"\n{rule}\n"

args.out.write_text(text)
print(f"{args.out}: {len(rows)} files")
