#!/usr/bin/env python3
import argparse
import html
import math
import multiprocessing
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import die_area, grid

# Rules that measure between shapes, with the argument that holds the distance. The deck writes
# it as a literal (40.nm, 1.um), and a rule whose distance is not a literal stops the script,
# since the widening would then be a guess. Notch rules measure within one shape and sizing
# reaches across a region, so rules of those kinds that reach past the widening are only noted.
SPACING_CALL = re.compile(r"\.(space|separation|sep|isolated|iso)\(")
DISTANCE_ARGUMENT = {"separation": 1, "sep": 1}
DISTANCE = re.compile(r"\s*(\d+(?:\.\d+)?)\.(nm|um|mm)\s*")
OTHER_REACH = re.compile(r"\.(notch|sized?)\(\s*(\d+(?:\.\d+)?)\.(nm|um|mm)\s*[,)]")
RULE_NAME = re.compile(r"\.output\(\s*\"([^\"]+)\"")

layouts = {}


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def microns(value, unit):
    return float(value) * {"nm": 0.001, "um": 1.0, "mm": 1000.0}[unit]


def arguments(code, start):
    depth = 0
    current = ""
    found = []
    for character in code[start:]:
        if character == "(":
            depth += 1
        elif character == ")":
            if depth == 0:
                found.append(current)
                return found
            depth -= 1
        elif character == "," and depth == 0:
            found.append(current)
            current = ""
            continue
        current += character
    return None


def deck_reach(deck):
    # the .lydrc file is XML, its rules are the escaped text of one element
    if not os.path.isfile(deck):
        fail(f"deck {deck} is missing")
    text = html.unescape(open(deck).read())
    spacing = {}
    other = {}
    for number, line in enumerate(text.splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        code = line
        name = RULE_NAME.search(code)
        name = name.group(1) if name else f"line {number}"
        for call in SPACING_CALL.finditer(code):
            given = arguments(code, call.end())
            position = DISTANCE_ARGUMENT.get(call.group(1), 0)
            distance = DISTANCE.fullmatch(given[position]) if given and len(given) > position else None
            if distance is None:
                fail(f"{deck} line {number}: spacing distance is not a literal: {line.strip()}")
            value = microns(*distance.groups())
            spacing[name] = max(spacing.get(name, 0.0), value)
        for reach in OTHER_REACH.finditer(code):
            kind = "notch" if reach.group(1) == "notch" else "sizing"
            value = microns(*reach.groups()[1:])
            other[(name, kind)] = max(other.get((name, kind), 0.0), value)
    if not spacing:
        fail(f"{deck} holds no spacing rule")
    widest = max(spacing.values())
    rules = sorted(name for name, value in spacing.items() if value == widest)
    further = {key: value for key, value in other.items() if value > widest}
    return widest, rules, further


def read_layout(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"{path} is missing or unreadable")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells: {' '.join(cell.name for cell in tops)}")
    return layout


def design_name(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
            if match:
                return match.group(1)
            if line.startswith("COMPONENTS"):
                break
    fail(f"{path} has no DESIGN line before COMPONENTS")


def flat(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), set()
    top = layout.top_cell()
    region = db.Region(top.begin_shapes_rec(index))
    labels = set()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        labels.add((text.string, text.x, text.y))
        iterator.next()
    return region, labels


def load(new_path, old_path):
    layouts["new"] = read_layout(new_path)
    layouts["old"] = read_layout(old_path)


def xor_layer(key):
    new_region, new_labels = flat(layouts["new"], key)
    old_region, old_labels = flat(layouts["old"], key)
    difference = new_region ^ old_region
    changed_labels = new_labels ^ old_labels
    places = sorted({(x, y) for _, x, y in changed_labels})
    return key, [polygon.to_s() for polygon in difference.each()], len(changed_labels), places


def windows_near(items, die, dbu, widen):
    columns, rows, pitch_x, pitch_y = grid(die)
    reach = round(widen / dbu)

    def window_box(column, row):
        left = round((die[0] + column * pitch_x) / dbu)
        bottom = round((die[1] + row * pitch_y) / dbu)
        right = round((die[0] + (column + 1) * pitch_x) / dbu)
        top = round((die[1] + (row + 1) * pitch_y) / dbu)
        return db.Box(left - reach, bottom - reach, right + reach, top + reach)

    found = set()
    outside = 0
    for item in items:
        if isinstance(item, db.Point):
            box = db.Box(item, item)
            meets = lambda window: window.contains(item)
        else:
            box = item.bbox()
            meets = item.touches
        first_column = max(0, math.floor((box.left * dbu - widen - die[0]) / pitch_x))
        last_column = min(columns - 1, math.floor((box.right * dbu + widen - die[0]) / pitch_x))
        first_row = max(0, math.floor((box.bottom * dbu - widen - die[1]) / pitch_y))
        last_row = min(rows - 1, math.floor((box.top * dbu + widen - die[1]) / pitch_y))
        hits = {(column, row)
                for column in range(first_column, last_column + 1)
                for row in range(first_row, last_row + 1)
                if meets(window_box(column, row))}
        if not hits:
            outside += 1
        found |= hits
    return found, outside


def main():
    parser = argparse.ArgumentParser(description="layout XOR of two GDS files, as a list of the drc check's windows")
    parser.add_argument("--new", required=True, help="GDS to be checked")
    parser.add_argument("--old", required=True, help="GDS it is compared with")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the new layout, for the die")
    parser.add_argument("--deck", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/drc/asap7.lydrc"))
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    widen, rules, further = deck_reach(args.deck)
    print(f"widening {widen:g} um, the deck's largest spacing ({' '.join(rules)} in {args.deck})")
    for (name, kind), value in sorted(further.items()):
        print(f"note: {name} reaches {value:g} um by {kind}, beyond the widening")

    if not os.path.isfile(args.def_file):
        fail(f"{args.def_file} is missing")
    die = die_area(args.def_file)
    if die[2] <= die[0] or die[3] <= die[1]:
        fail(f"{args.def_file}: empty die {die}")
    design = design_name(args.def_file)
    columns, rows, pitch_x, pitch_y = grid(die)

    load(args.new, args.old)
    new, old = layouts["new"], layouts["old"]
    names = (new.top_cell().name, old.top_cell().name)
    if names[0] != names[1] or names[0] != design:
        fail(f"top cells differ: {names[0]} in {args.new}, {names[1]} in {args.old}, {design} in {args.def_file}")
    if abs(new.dbu - old.dbu) > 1e-12:
        fail(f"database units differ: {new.dbu} in {args.new}, {old.dbu} in {args.old}")
    print(f"die {die[2] - die[0]:g} x {die[3] - die[1]:g} um, {columns} x {rows} windows of {pitch_x:.2f} x {pitch_y:.2f} um")

    keys = sorted({(info.layer, info.datatype) for layout in (new, old)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    # The workers are forked after both files are read, so they share the layouts. A worker that
    # dies (out of memory) raises BrokenProcessPool here instead of hanging the run.
    threads = max(1, args.threads)
    if threads > 1:
        with ProcessPoolExecutor(threads, mp_context=multiprocessing.get_context("fork")) as pool:
            results = list(pool.map(xor_layer, keys))
    else:
        results = [xor_layer(key) for key in keys]

    shapes = {}
    labels = {}
    windows = set()
    outside = 0
    for key, polygons, label_count, places in results:
        polygons = [db.Polygon.from_s(text) for text in polygons]
        shapes[key] = len(polygons)
        if label_count:
            labels[key] = label_count
        points = [db.Point(x, y) for x, y in places]
        found, missed = windows_near(polygons + points, die, new.dbu, widen)
        windows |= found
        outside += missed
        print(f"{key[0]}/{key[1]}: {len(polygons)} shapes, {label_count} labels, {len(found)} windows")

    counts = " ".join(f"{layer}/{datatype}:{count}" for (layer, datatype), count in sorted(shapes.items()))
    label_counts = " ".join(f"{layer}/{datatype}:{count}" for (layer, datatype), count in sorted(labels.items()))
    with open(args.out, "w") as handle:
        handle.write("# drc windows whose shapes differ between two GDS files, written by scripts/gds_xor.py\n")
        for (name, kind), value in sorted(further.items()):
            handle.write(f"# {name} reaches {value:g} um by {kind}, beyond the widening\n")
        handle.write(f"xor new {args.new} old {args.old} widen_um {widen:g} grid {columns} {rows} "
                     f"outside {outside} shapes {counts} labels {label_counts or 'none'}\n")
        for column, row in sorted(windows, key=lambda item: (item[1], item[0])):
            handle.write(f"window {column} {row}\n")
    print(f"{len(windows)} of {columns * rows} windows lie within {widen:g} um of a difference, "
          f"{sum(shapes.values())} shapes and {sum(labels.values())} labels differ, {outside} beyond every window")


if __name__ == "__main__":
    main()
