#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import pathlib
import re
import sys
import tomllib

parser = argparse.ArgumentParser(
    description="Holds a top's sign-off until the hardened block's own report passed on the GDS that the top reads.")
parser.add_argument("report", type=pathlib.Path, help="the block's report.json")
parser.add_argument("config", help="the top's sign-off configuration, relative to the root")
parser.add_argument("--root", default=".", type=pathlib.Path, help="project root, against which the configuration's paths count")
args = parser.parse_args()


def stop(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def relative(path):
    """A path as the sign-off command records it, relative to the root."""
    path = os.path.normpath(path)
    if os.path.isabs(path):
        path = os.path.relpath(path, os.path.abspath(args.root))
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expand(match):
    """A $NAME or ${NAME} of a configuration path, from [vars] or the environment."""
    key = match.group(1) or match.group(2)
    if key in variables:
        return variables[key]
    if key in os.environ:
        return os.environ[key]
    stop(f"the gds of the [[macro]] {block} names ${key}, which is set nowhere")


# REPORT
try:
    report = json.loads(args.report.read_text())
except FileNotFoundError:
    stop(f"{args.report} is missing")
except (OSError, UnicodeDecodeError, ValueError) as error:
    stop(f"{args.report} cannot be read as JSON ({error})")
if not isinstance(report, dict):
    stop(f"{args.report} holds no report")
block = report.get("top")
if not isinstance(block, str) or not block:
    stop(f"{args.report} names no design")
verdict = report.get("verdict")
if verdict != "PASS":
    stop(f"{args.report} says {verdict}, not PASS")

# CONFIGURATION AND ITS INCLUDES
# The block's [[macro]] may stand in the top's own file or in a file it
# includes, so every file is read and the macro must be found exactly once.
files = []
pending = [args.config]
while pending:
    name = pending.pop(0)
    if relative(name) in (relative(seen) for seen, _ in files):
        continue
    try:
        config = tomllib.loads((args.root / name).read_text())
    except FileNotFoundError:
        stop(f"the configuration {name} is missing")
    except (OSError, UnicodeDecodeError, tomllib.TOMLDecodeError) as error:
        stop(f"the configuration {name} cannot be read ({error})")
    files.append((name, config))
    include = config.get("include", [])
    pending.extend([include] if isinstance(include, str) else include)

variables = {}
for _, config in files:
    variables.update({key: str(value) for key, value in config.get("vars", {}).items()})

macros = [(name, macro) for name, config in files for macro in config.get("macro", []) if macro.get("name") == block]
if len(macros) != 1:
    stop(f"{args.config} and its includes give {len(macros)} [[macro]] entries named {block}, not one")
source, macro = macros[0]
if not isinstance(macro.get("gds"), str):
    stop(f"the [[macro]] {block} of {source} names no gds")

# GDS PATH
# The path may hold [vars] entries, $PDK_ROOT or $FLOW_HOME, and a pattern
# that must match one file.
gds = re.sub(r"\$\{(\w+)\}|\$(\w+)", expand, macro["gds"])
if glob.has_magic(gds):
    matches = sorted(glob.glob(str(args.root / gds)))
    if len(matches) != 1:
        stop(f"the gds pattern {gds} of the [[macro]] {block} matches {len(matches)} files, not one")
    gds = os.path.relpath(matches[0], args.root)
gds = relative(gds)
if not (args.root / gds).is_file():
    stop(f"{gds}, which the top reads for {block}, is missing")

# RECORDED GDS
inputs = report.get("inputs")
if not isinstance(inputs, dict):
    stop(f"{args.report} lists no inputs")
recorded = {relative(name): digest for name, digest in inputs.items()}
if gds not in recorded:
    stop(f"{args.report} did not read {gds}, which the top reads for {block}")
digest = sha256(args.root / gds)
if recorded[gds] != digest:
    stop(f"{gds} differs from the one that {args.report} passed (sha256 {recorded[gds]} there, {digest} here)")

print(f"{block}: {args.report} says PASS on {gds} (sha256 {digest[:12]}), which {args.config} reads")
