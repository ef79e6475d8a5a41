#!/usr/bin/env python3
import argparse
import json
import math
import multiprocessing
import os
import re
import sys
from collections import defaultdict

import klayout.db

parser = argparse.ArgumentParser(description="List the 10 um DRC windows that an ECO changed, or every window of a level, and the draws of the sign-off deck that checked each.")
parser.add_argument("final", help="final DEF of the level")
parser.add_argument("inputs", nargs="+", metavar="[CHANGES] [LABEL=]FOLDER",
                    help="change report (TSV) of the functional ECO, left out with --all, then the DRC folder of each sign-off run, or the run's folder that holds drc/")
parser.add_argument("--all", action="store_true", dest="every", help="list every window of the die, and the judged markers of every draw")
parser.add_argument("--fail-uncovered", action="store_true", help="with --all, fail when a window was never drawn")
parser.add_argument("--base", help="DEF before the ECO, for the sites of removed cells")
parser.add_argument("--lef", action="append", required=True, help="technology, cell or macro LEF, repeated")
parser.add_argument("-j", "--jobs", type=int, default=4)
args = parser.parse_intermixed_args()
if args.every:
    changes_path, draw_arguments = None, args.inputs
elif args.base is None or len(args.inputs) < 2:
    parser.error("the windows of an ECO need --base, a change report and at least one draw")
else:
    changes_path, draw_arguments = args.inputs[0], args.inputs[1:]

PITCH_UM = 10
SWAPPED = {"E", "W", "FE", "FW"}

# Change report kinds
PLACED = {"added", "inserted", "resized", "moved"}
WIRED = {"net", "neighbour"}
OTHER_KINDS = {"figure", "before_repair", "routing", "changed_register", "new_register", "pin_hold_ps", "pin_setup_ps", "reconnected", "scan"}


def fail(message):
    sys.exit(f"FAIL {message}")


def unescape(name):
    return name.replace("\\", "")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path} cannot be read: {error}")


# CHANGE REPORT
changes = defaultdict(list)
if not args.every:
    lines = read_lines(changes_path)
    if not lines or lines[0].split("\t") != ["kind", "name", "before", "after"]:
        fail(f"{changes_path} is not a change report")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{changes_path}:{number}: {len(fields)} fields, expected 4")
        kind = fields[0]
        if kind not in PLACED | WIRED | OTHER_KINDS | {"removed"}:
            fail(f"{changes_path}:{number}: unknown kind {kind!r}")
        changes[kind].append(fields[1:])
    if not any(changes[kind] for kind in PLACED | WIRED | {"removed"}):
        fail(f"{changes_path} lists no placed, removed or rerouted object")


# LEF
sizes = {}
widths = {}
routing_layers = set()
vias = {}
for path in args.lef:
    state = None
    for line in read_lines(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if state is None:
            if words[0] == "LAYER" and len(words) == 2:
                state, name = "layer", words[1]
            elif words[0] == "VIA" and len(words) >= 2 and ";" not in words:
                state, name, rects, via_layer = "via", words[1], [], None
            elif words[0] == "MACRO":
                state, name = "macro", words[1]
            elif words[0] in ("SITE", "VIARULE", "NONDEFAULTRULE"):
                state, name = "skip", words[1]
            elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") and len(words) == 1:
                state, name = "skip", words[0]
            continue
        if words == ["END", name]:
            if state == "via":
                vias[name] = rects
            state = None
        elif state == "layer" and words[:2] == ["TYPE", "ROUTING"]:
            routing_layers.add(name)
        elif state == "layer" and words[0] == "WIDTH" and len(words) == 3 and name not in widths:
            widths[name] = float(words[1])
        elif state == "via" and words[0] == "LAYER":
            via_layer = words[1]
        elif state == "via" and words[0] == "RECT":
            numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
            rects.append((via_layer, *numbers[-4:]))
        elif state == "macro" and words[0] == "SIZE" and name not in sizes:
            sizes[name] = (float(words[1]), float(words[3]))
if not sizes or not routing_layers:
    fail("the LEF files hold no cells or no routing layers")


# DEF
def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def def_statements(path, sections):
    """Yield (section, tokens) of each statement in sections whose name is in the section's set, or of all when the set is None."""
    section = None
    text = []
    keep = False
    for line in read_lines(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in sections:
                section = words[0]
            elif words[0] in ("DESIGN", "UNITS", "DIEAREA"):
                yield None, tokens_of(line)
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        if not text:
            names = sections[section]
            keep = words[0] == "-" and (names is None or unescape(words[1]) in names)
        text.append(line)
        if words[-1] == ";":
            if keep:
                yield section, tokens_of(" ".join(text))
            text = []


def def_via(tokens):
    """Metal rectangles of a DEF via, in DBU around its origin."""
    rects = []
    fields = " ".join(tokens[:-1]).split(" + ")
    values = {field.split()[0]: field.split()[1:] for field in fields[1:]}
    if "VIARULE" in values:
        cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
        space_x, space_y = (int(value) for value in values["CUTSPACING"])
        enclosure = [int(value) for value in values["ENCLOSURE"]]
        cut_rows, cut_columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
        offset = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
        half_x = (cut_columns * cut_x + (cut_columns - 1) * space_x) // 2
        half_y = (cut_rows * cut_y + (cut_rows - 1) * space_y) // 2
        bottom, _, top = values["LAYERS"]
        for layer, (enclose_x, enclose_y), (shift_x, shift_y) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            x, y = origin_x + shift_x, origin_y + shift_y
            rects.append((layer, x - half_x - enclose_x, y - half_y - enclose_y, x + half_x + enclose_x, y + half_y + enclose_y))
        return rects
    for field in fields[1:]:
        words = field.split()
        if words[0] in ("RECT", "POLYGON"):
            numbers = [int(word) for word in words[2:] if re.fullmatch(r"-?\d+", word)]
            rects.append((words[1], min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])))
    return rects


def read_def(path, cells, nets):
    design = {"name": None, "units": None, "die": None, "cells": {}, "nets": {}, "vias": {}}
    for section, tokens in def_statements(path, {"VIAS": None, "COMPONENTS": cells, "NETS": nets}):
        if section is None:
            if tokens[0] == "DESIGN":
                design["name"] = tokens[1]
            elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(tokens[3])
            elif tokens[0] == "DIEAREA":
                numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
                if len(numbers) != 4:
                    fail(f"{path}: the die is not a rectangle")
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif section == "VIAS":
            design["vias"][tokens[1]] = def_via(tokens)
        elif section == "COMPONENTS":
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER"):
                    design["cells"][unescape(tokens[1])] = (tokens[2], int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                    break
        elif section == "NETS":
            design["nets"][unescape(tokens[1])] = tokens
    if not design["name"] or not design["units"] or not design["die"]:
        fail(f"{path} has no design name, units or die area")
    return design


# WIRE SHAPES
def via_rects(name, design):
    if name in design["vias"]:
        return design["vias"][name]
    if name in vias:
        units = design["units"]
        return [(layer, *(round(value * units) for value in box)) for layer, *box in vias[name]]
    fail(f"via {name} is defined neither in the DEF nor in the LEF")


def half_width(layer, units):
    if layer not in widths:
        fail(f"routing layer {layer} has no width in the LEF files")
    return round(widths[layer] * units / 2)


def segment_box(start, end, half):
    """A wire between two (x, y, extension) points, on a layer of half width half."""
    (x1, y1, extension1), (x2, y2, extension2) = sorted([start, end])
    if y1 == y2:
        return (x1 - extension1, y1 - half, x2 + extension2, y1 + half)
    if x1 == x2:
        (low, extension_low), (high, extension_high) = sorted([(y1, extension1), (y2, extension2)])
        return (x1 - half, low - extension_low, x1 + half, high + extension_high)
    return (x1 - half, min(y1, y2) - half, x2 + half, max(y1, y2) + half)


def wire_boxes(tokens, design):
    """Boxes in DBU of every routed wire, patch and via of a net."""
    units = design["units"]
    boxes = []
    index = 0
    while index < len(tokens):
        if tokens[index] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            index += 1
            continue
        layer = tokens[index + 1]
        half = half_width(layer, units)
        index += 2
        last = None
        virtual = False
        while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                index = end + 1
                if len(values) == 4:
                    x, y, _ = last
                    boxes.append((x + int(values[0]), y + int(values[1]), x + int(values[2]), y + int(values[3])))
                    continue
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else half
                if last is not None and not virtual:
                    boxes.append(segment_box(last, (x, y, extension), half))
                last = (x, y, extension)
                virtual = False
            elif token == "RECT":
                index += 1
            elif token == "VIRTUAL":
                virtual = True
                index += 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token == "TAPER" or token in SWAPPED | {"N", "S", "FN", "FS"}:
                index += 1
            else:
                rects = via_rects(token, design)
                boxes.extend((last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2) for _, x1, y1, x2, y2 in rects)
                metals = [rect[0] for rect in rects if rect[0] in routing_layers and rect[0] != layer]
                if metals:
                    layer = metals[0]
                    half = half_width(layer, units)
                index += 1
    return boxes


def cell_box(name, master, x, y, orient, units):
    if master not in sizes:
        fail(f"cell {name}: master {master} is in no LEF given")
    width, height = (round(value * units) for value in sizes[master])
    if orient in SWAPPED:
        width, height = height, width
    return (x, y, x + width, y + height)


# CHANGED WINDOWS
# The deck splits the die evenly into as many windows a side as 10 um
# windows would need, counted from its lower left corner. It takes the die
# from the extent of the GDS, which is the DEF's die area as long as no
# shape lies outside it. On the top the windows are 9.99 um squares, on the
# partition 8.95 by 9.94 um.
placed_names = {unescape(name) for kind in PLACED for name, _, _ in changes[kind]}
net_names = {unescape(name) for kind in WIRED for name, _, _ in changes[kind]}
removed = {unescape(name) for name, _, _ in changes["removed"]}
final = read_def(args.final, placed_names, net_names)
if not args.every:
    base = read_def(args.base, removed, set())
    if base["units"] != final["units"] or base["die"] != final["die"]:
        fail(f"{args.base} and {args.final} differ in units or die area")
units = final["units"]
die_x, die_y, die_right, die_top = final["die"]
columns = math.ceil((die_right - die_x) / (PITCH_UM * units))
rows = math.ceil((die_top - die_y) / (PITCH_UM * units))
pitch_x = (die_right - die_x) / columns
pitch_y = (die_top - die_y) / rows
changed = defaultdict(lambda: {"cells": set(), "sites": set(), "nets": set()})


def mark(box, group, name):
    x1, y1, x2, y2 = box
    for column in range(max(0, math.floor((x1 - die_x) / pitch_x)), min(columns, math.ceil((x2 - die_x) / pitch_x))):
        for row in range(max(0, math.floor((y1 - die_y) / pitch_y)), min(rows, math.ceil((y2 - die_y) / pitch_y))):
            changed[(column, row)][group].add(name)


for name in sorted(placed_names):
    if name not in final["cells"]:
        fail(f"cell {name} of the change report is not placed in {args.final}")
    mark(cell_box(name, *final["cells"][name], units), "cells", name)
for name in sorted(removed):
    if name not in base["cells"]:
        fail(f"removed cell {name} is not placed in {args.base}")
    mark(cell_box(name, *base["cells"][name], units), "sites", name)

# A moved cell leaves its old site to the fill, as a removed one does.
for name, before, _ in changes["moved"]:
    x, y = (int(value) for value in before.split())
    master, _, _, orient = final["cells"][unescape(name)]
    mark(cell_box(name, master, x, y, orient, units), "sites", unescape(name))

for name in sorted(net_names):
    if name not in final["nets"]:
        fail(f"net {name} of the change report is not in {args.final}")
    boxes = wire_boxes(final["nets"][name], final)
    if not boxes:
        fail(f"net {name} has no routed wires in {args.final}")
    for box in boxes:
        mark(box, "nets", name)


# DRC WINDOWS
# A window's GDS also holds the shapes around its square (whole cells, a
# margin of about 2 um and some taps further out). Its square is the one
# that, grown by HALO_UM, leaves the fewest shapes outside, and it must win
# clearly, because a sparse window beside a dense row is easily taken for
# its neighbour.
SMALL_UM = 2
HALO_UM = 3


def locate(path):
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return path, None, f"cannot be read: {error}"
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != final["name"]:
        return path, None, f"has top cells {[cell.name for cell in tops]}, expected {final['name']}"
    top = tops[0]
    layers = list(layout.layer_indexes())
    total = sum(klayout.db.Region(top.begin_shapes_rec(index)).count() for index in layers)
    small = klayout.db.Region()
    small.merged_semantics = False
    limit = round(SMALL_UM / layout.dbu)
    for index in layers:
        region = klayout.db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = False
        small += region.with_bbox_width(0, limit, False).with_bbox_height(0, limit, False)
    if small.is_empty():
        return path, None, "holds no shapes"

    scale = layout.dbu * units
    step_x, step_y = pitch_x / scale, pitch_y / scale
    halo = round(HALO_UM / layout.dbu)
    origin_x, origin_y = die_x / scale, die_y / scale
    bounds = small.bbox()
    scores = []
    for column in range(math.floor((bounds.left - origin_x) / step_x), math.floor((bounds.right - 1 - origin_x) / step_x) + 1):
        for row in range(math.floor((bounds.bottom - origin_y) / step_y), math.floor((bounds.top - 1 - origin_y) / step_y) + 1):
            x, y = round(origin_x + column * step_x), round(origin_y + row * step_y)
            right, upper = round(origin_x + (column + 1) * step_x), round(origin_y + (row + 1) * step_y)
            grown = klayout.db.Box(x - halo, y - halo, right + halo, upper + halo)
            inside = sum(klayout.db.Region(top.begin_shapes_rec_touching(index, grown)).count() for index in layers)
            scores.append((total - inside, column, row))
    scores.sort()
    outside, column, row = scores[0]
    if outside > total // 100 or (len(scores) > 1 and scores[1][0] < 4 * max(outside, 25)):
        return path, None, f"lies on no clear window ({outside} of {total} shapes outside {column}, {row})"
    if not (0 <= column < columns and 0 <= row < rows):
        return path, None, f"lies outside the die, at window {column}, {row}"
    return path, (column, row), None


def drc_folder(argument):
    label, _, folder = argument.rpartition("=")
    if os.path.isdir(os.path.join(folder, "drc")):
        folder = os.path.join(folder, "drc")
    if not os.path.isdir(folder):
        fail(f"{folder} is not a folder")
    folder = os.path.normpath(folder)
    if not label:
        parent, name = os.path.split(folder)
        label = os.path.basename(parent) if name == "drc" else name
    files = sorted(name for name in os.listdir(folder) if re.fullmatch(r"window\d+\.gds", name))
    if not files:
        fail(f"{folder} holds no windows")
    return label, folder, [os.path.join(folder, name) for name in files]


def run_summary(folder, count):
    """The DRC check's status and judged markers, from the run's report.json where it is there."""
    path = os.path.join(os.path.dirname(folder), "report.json")
    if not os.path.exists(path):
        return "-", "-"
    try:
        with open(path) as handle:
            check = json.load(handle)["checks"]["drc"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path} has no DRC check: {error}")
    for note in check.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match and (int(match.group(1)), int(match.group(2))) != (count, columns * rows):
            fail(f"{path}: the deck ran on {match.group(1)} of {match.group(2)} windows, but {folder} holds {count} of {columns * rows}")
    violations = check.get("figures", {}).get("drc_violations", {}).get("value", "-")
    return check.get("status", "-"), violations


def deck_result(folder, paths):
    """The DRC check's status and judged markers (rule, box in um) of a draw whose deck ran on every window in its folder."""
    path = os.path.join(os.path.dirname(folder), "report.json")
    try:
        with open(path) as handle:
            check = json.load(handle)["checks"]["drc"]
        statuses = {item["name"]: item["status"] for item in check["items"]}
        notes = list(check["notes"])
        violations = check["figures"]["drc_violations"]["value"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path} has no DRC result: {error}")
    if statuses.get("deck") != "pass":
        fail(f"{path}: the deck did not run ({check.get('status')})")
    failed = sorted(name for name, status in statuses.items() if status != "pass" and not name.startswith("rule/"))
    if failed:
        fail(f"{path}: the DRC check failed in {', '.join(failed)}")

    ran, total = len(paths), columns * rows
    for note in notes:
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            ran, total = int(match.group(1)), int(match.group(2))
    if (ran, total) != (len(paths), columns * rows):
        fail(f"{path}: the deck ran on {ran} of {total} windows, but {folder} holds {len(paths)} of {columns * rows}")
    unread = [os.path.basename(window) for window in paths if not os.path.exists(window[:-len(".gds")] + ".lyrdb")]
    if unread:
        fail(f"{folder}: the deck wrote no markers file for {', '.join(unread)}")

    judged = {name[len("rule/"):] for name, status in statuses.items() if name.startswith("rule/")}
    markers = []
    listing = os.path.join(folder, "violations.txt")
    for number, line in enumerate(read_lines(listing), start=1):
        words = line.split()
        if len(words) != 5 or not all(re.fullmatch(r"-?\d+(\.\d*)?(e-?\d+)?", word) for word in words[1:]):
            fail(f"{listing}:{number}: not a rule and a box")
        if words[0] in judged:
            markers.append((words[0], tuple(float(word) for word in words[1:])))
    if len(markers) != violations or judged - {rule for rule, _ in markers}:
        fail(f"{path} counts {violations} judged markers in {len(judged)} rules, but {listing} lists {len(markers)}")
    return check["status"], markers


draws = [drc_folder(argument) for argument in draw_arguments]
labels = [label for label, _, _ in draws]
if len(set(labels)) != len(labels):
    fail(f"two draws share a label: {', '.join(labels)}")
if args.every:
    results = {label: deck_result(folder, paths) for label, folder, paths in draws}
with multiprocessing.get_context("fork").Pool(max(1, args.jobs)) as pool:
    found = {path: (square, error) for path, square, error in pool.map(locate, [path for _, _, paths in draws for path in paths])}
checked = defaultdict(list)
summaries = []
for label, folder, paths in draws:
    squares = set()
    for path in paths:
        square, error = found[path]
        if error:
            fail(f"{path} {error}")
        if square in squares:
            fail(f"{path} repeats window {square} of the same draw")
        squares.add(square)
        checked[square].append(label)
    if args.every:
        status, markers = results[label]
        summaries.append((label, len(paths), status, len(markers)))
    else:
        status, violations = run_summary(folder, len(paths))
        summaries.append((label, len(paths), len(squares & set(changed)), status, violations))


# REPORT
def window_name(square):
    return f"x{(die_x + square[0] * pitch_x) / units:.1f} y{(die_y + square[1] * pitch_y) / units:.1f}"


def squares_touched(box):
    """Windows that a box in um touches, edges included, as the deck counts a marker."""
    x1, y1, x2, y2 = (value * units for value in box)
    return [(column, row)
            for column in range(max(0, math.floor((x1 - die_x) / pitch_x)), min(columns, math.floor((x2 - die_x) / pitch_x) + 1))
            for row in range(max(0, math.floor((y1 - die_y) / pitch_y)), min(rows, math.floor((y2 - die_y) / pitch_y) + 1))]


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


print(f"{final['name']}: {columns} x {rows} windows of {pitch_x / units:.3f} by {pitch_y / units:.3f} um, named by their lower left corner in um")
print()
if args.every:
    every = sorted(((column, row) for column in range(columns) for row in range(rows)), key=lambda square: (square[1], square[0]))
    unchecked = [square for square in every if not checked[square]]
    print(f"{'draw':<16} {'windows':>7}  {'drc':<6} {'judged':>6}")
    for label, count, status, judged in summaries:
        print(f"{label:<16} {count:>7}  {status:<6} {judged:>6}")
    print()
    print(f"{'window':<14} {'draws':>5}  checked by")
    for square in every:
        print(f"{window_name(square):<14} {len(checked[square]):>5}  {', '.join(checked[square]) or '-'}")
    print()
    print(f"windows {len(every)}, covered {len(every) - len(unchecked)}, never drawn {len(unchecked)} after {len(draws)} draws")
    if unchecked:
        print("never drawn: " + ", ".join(window_name(square) for square in unchecked))

    # JUDGED MARKERS
    # The whole DEF is read again only when there are markers to place.
    marked = [(label, rule, box) for label, _, _ in draws for rule, box in results[label][1]]
    if marked:
        placed = read_def(args.final, None, None)
        cell_boxes = {name: cell_box(name, *place, units) for name, place in placed["cells"].items()}
        net_boxes = {name: wire_boxes(tokens, placed) for name, tokens in placed["nets"].items()}
        print()
        print(f"{'draw':<16} {'rule':<16} {'window':<14} marker (um), cells and nets there")
        for label, rule, box in marked:
            area = tuple(round(value * units) for value in box)
            cells = sorted(name for name, cell in cell_boxes.items() if touches(cell, area))
            nets = sorted(name for name, boxes in net_boxes.items() if any(touches(wire, area) for wire in boxes))
            where = ", ".join(window_name(square) for square in squares_touched(box)) or "outside the die"
            print(f"{label:<16} {rule:<16} {where:<14} {' '.join(f'{value:g}' for value in box)}")
            print(f"{'':<48} cells {', '.join(cells) or '-'}")
            print(f"{'':<48} nets {', '.join(nets) or '-'}")
        fail(f"judged markers {len(marked)} in {len({label for label, _, _ in marked})} of {len(draws)} draws")
    print("judged markers: none")
    if unchecked and args.fail_uncovered:
        fail(f"{len(unchecked)} of {len(every)} windows were never drawn")
else:
    ordered = sorted(changed, key=lambda square: (square[1], square[0]))
    unchecked = [square for square in ordered if not checked[square]]
    print(f"{'draw':<16} {'windows':>7} {'changed':>7}  {'drc':<6} {'violations':>10}")
    for label, count, hits, status, violations in summaries:
        print(f"{label:<16} {count:>7} {hits:>7}  {status:<6} {violations:>10}")
    print()
    print(f"{'window':<14} {'cells':>5} {'sites':>5} {'nets':>5}  checked by")
    for square in ordered:
        groups = changed[square]
        print(f"{window_name(square):<14} {len(groups['cells']):>5} {len(groups['sites']):>5} {len(groups['nets']):>5}  {', '.join(checked[square]) or '-'}")
    print()
    print(f"windows changed {len(changed)}, checked {len(changed) - len(unchecked)}, never drawn {len(unchecked)} after {len(draws)} draws")
    if unchecked:
        print("never drawn: " + ", ".join(window_name(square) for square in unchecked))
