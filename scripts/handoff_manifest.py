#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import subprocess
import sys
import textwrap

parser = argparse.ArgumentParser(description="Manifest of the hand-off views of both levels.")
parser.add_argument("--check", type=pathlib.Path, help="set whose files are compared with its manifest")
parser.add_argument("--views", type=pathlib.Path)
parser.add_argument("--runs", type=pathlib.Path)
parser.add_argument("--run", help="label of the run that writes the set")
parser.add_argument("--release", default="")
parser.add_argument("--part-release", default="")
parser.add_argument("--top-release", default="")
parser.add_argument("--sources", default="", help="files of the release's source tree")
parser.add_argument("--tree", type=pathlib.Path, help="the release's source tree")
parser.add_argument("--patches", default="")
parser.add_argument("--corners", default="slow typical fast")
parser.add_argument("--modes", default="func shift")
parser.add_argument("--extraction-rules", default="")
parser.add_argument("--out", type=pathlib.Path)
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


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def set_files(root):
    """Every file of a set but its manifest, by path inside the set."""
    return sorted(str(path.relative_to(root)) for path in root.rglob("*")
                  if path.is_file() and path.relative_to(root) != pathlib.Path("MANIFEST.rst"))


# READ-BACK
# Every row of both tables must match its file in size and checksum, and
# every file of the set must have a row.
if args.check:
    manifest = args.check / "MANIFEST.rst"
    if not manifest.is_file():
        print(f"FAIL missing {manifest}")
        sys.exit(1)
    rows = {}
    section = ""
    for text in manifest.read_text(errors="replace").splitlines():
        if text in ("Files", "Sources"):
            section = text
        found = re.match(r"``([^`]+)``.*?\s(\d+)\s+``([0-9a-f]{64})``", text)
        if found:
            rows[found.group(1)] = (section, int(found.group(2)), found.group(3))
    sources = [name for name, row in rows.items() if row[0] == "Sources"]
    if not sources:
        fail("MANIFEST.rst lists no sources")
    for name, (section, size, digest) in rows.items():
        path = args.check / name
        if (section == "Sources") != name.startswith("src/"):
            fail(f"{name} stands in the wrong table of MANIFEST.rst")
        if not path.is_file():
            fail(f"{name} is missing")
        elif path.stat().st_size != size or sha256(path) != digest:
            fail(f"{name} differs from its row in MANIFEST.rst")
    for name in set_files(args.check):
        if name not in rows:
            fail(f"{name} has no row in MANIFEST.rst")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS MANIFEST.rst: {len(rows) - len(sources)} views and {len(sources)} sources agree with their rows")
    sys.exit(0)

for option in ("views", "runs", "run", "out", "tree"):
    if getattr(args, option) is None:
        parser.error(f"--{option} is needed to write the manifest")
for option in ("release", "part_release", "top_release", "sources"):
    if not getattr(args, option).strip():
        parser.error(f"--{option.replace('_', '-')} is needed to write the manifest")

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


def stamp_of(name):
    """Commit and run label of the call that copied a file, or None."""
    stamp = args.runs / name
    if not stamp.is_file():
        fail(f"{name} has no run record in {args.runs}")
        return None
    made_commit, _, made_run = stamp.read_text().rstrip("\n").partition("\t")
    if made_run.strip().lower() in NO_RUN:
        fail(f"{name} was copied without a run label. Remove it and build the set again with HANDOFF_RUN.")
        return None
    return made_commit, made_run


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

sources = [f"src/{name}" for name in sorted(set(args.sources.split()))]

found = set_files(args.views)
for name in found:
    if name.startswith("src/"):
        if name not in sources:
            fail(f"{name} is not a source of the release")
    elif name not in expected:
        fail(f"{name} is not a view of the set")
for name in [*expected, *sources]:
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
    stamp = stamp_of(name)
    if stamp is None:
        continue
    made_commit, made_run = stamp
    level = LEVELS[name.split("/")[0]]
    corner_text = f"{corner} ({PROCESS[corner]})" if corner else ""
    rows.append([f"``{name}``", level, view, corner_text, mode, str(path.stat().st_size),
                 f"``{digests[name]}``", made_commit, made_run])

# SOURCES
# The list from make must hold every file of the tree's folders but the
# backups and rejects that patch leaves, and every copy must equal its file
# in the tree.
listed = {name.removeprefix("src/") for name in sources}
tree = set()
if args.tree.is_dir():
    for folder in sorted({name.split("/")[0] for name in listed}):
        tree |= {str(path.relative_to(args.tree)) for path in (args.tree / folder).rglob("*")
                 if path.is_file() and path.suffix not in (".orig", ".rej")}
else:
    fail(f"the source tree {args.tree} is missing")
for name in sorted(tree - listed):
    fail(f"{name} is in the source tree but not in the source list")
for name in sorted(listed - tree):
    if args.tree.is_dir():
        fail(f"{name} is in the source list but not in the source tree")

source_rows = []
for name in sources:
    path = args.views / name
    if not path.is_file():
        continue
    digest = sha256(path)
    original = args.tree / name.removeprefix("src/")
    if original.is_file() and sha256(original) != digest:
        fail(f"{name} differs from its file in the tree")
    stamp = stamp_of(name)
    if stamp is None:
        continue
    source_rows.append([f"``{name}``", str(path.stat().st_size), f"``{digest}``", *stamp])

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
def table(headers, rows):
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(headers), rule, *(line(row) for row in rows), rule])


introduction = (f"These are the views of release {args.release} of the Leonids-FDEQ block on ASAP7 for chip "
                f"integration: the hardened partition ``fdeq_part`` of release {args.part_release}, of which the "
                f"top holds eight instances, and the top ``fdeq_top`` of release {args.top_release}.")
if args.part_release != args.top_release:
    introduction += (f" The top's netlist, layout and parasitics are those of release {args.top_release}, "
                     f"and its GDS and Liberty views were made with the partition of release {args.part_release}.")
introduction += " This file is written by ``scripts/handoff_manifest.py`` in ``make handoff``, and is not edited by hand."

origin = (f"These are the RTL, testbench and simulation models that the netlists of release {args.release} "
          "were proved against. They are the checkout's files")
patches = args.patches.split()
if patches:
    origin += " with the patches " + ", ".join(f"``{patch}``" for patch in patches) + " applied in that order"
origin += (". The checkout's ``rtl/part`` holds the partition's RTL as frozen for its ECO base, so the partition's "
           "alignment buffer is the patched copy here.")

rules_name = rule_files[0].name
text = f"""Leonids-FDEQ hand-off views
===========================

:Release: {args.release}
:Run: {run}
:Commit: {commit()}

{textwrap.fill(introduction, 78)}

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
- The folder ``src`` holds the release's source tree (``rtl``, ``tb`` and
  ``sim``).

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

{table(["File", "Level", "View", "Corner", "Mode", "Bytes", "SHA-256", "Commit", "Run"], rows)}

Sources
-------

{textwrap.fill(origin, 78)}

{table(["File", "Bytes", "SHA-256", "Commit", "Run"], source_rows)}
"""

args.out.write_text(text)
print(f"{args.out}: {len(rows)} files, {len(source_rows)} sources")
