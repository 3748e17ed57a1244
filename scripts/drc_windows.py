#!/usr/bin/env python3
import argparse
import glob
import json
import math
import os
import re
import sys

# The drc check cuts the die into windows of about 10 um, as many columns and rows as 10 um go
# into the die's width and height, and runs its deck on a draw of them. Its GDS of a window keeps
# whole every shape that meets the window, so a window is found again from the routing layers that
# run across each axis: the upright M3, M5 and M7 give its column and the level M2, M4 and M6 its
# row, each within half a wire pitch of the window's edges, and exactly one slot may fit.
WINDOW_UM = 10.0
SLOT_MARGIN_UM = 0.8
UPRIGHT_LAYERS = {(30, 0), (50, 0), (70, 0)}
ACROSS_LAYERS = {(20, 0), (40, 0), (60, 0)}
MARKER_SPAN_UM = 2.0


def die_area(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) / 1000.0 for value in match.groups())
                return x0, y0, x1, y1
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"FAIL: {path} has no DIEAREA line before COMPONENTS")


def grid(die):
    x0, y0, x1, y1 = die
    columns = math.ceil((x1 - x0) / WINDOW_UM)
    rows = math.ceil((y1 - y0) / WINDOW_UM)
    return columns, rows, (x1 - x0) / columns, (y1 - y0) / rows


def layer_extents(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    extents = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer_box = db.Box()
        for shape in top.shapes(index).each():
            layer_box += shape.bbox()
        if not layer_box.empty():
            extents[(info.layer, info.datatype)] = layer_box.to_dtype(layout.dbu)
    return extents


def fitting_slots(intervals, origin, pitch, count):
    fits = []
    for number in range(count):
        low = origin + number * pitch - SLOT_MARGIN_UM
        high = origin + (number + 1) * pitch + SLOT_MARGIN_UM
        if all(low <= first and last <= high for first, last in intervals):
            fits.append(number)
    return fits if intervals else []


def marker_boxes(path):
    # markers along whole supply rails span the die, so only small markers place a window
    boxes = []
    for value in re.findall(r"<value>[a-z-]+: ([^<]*)</value>", open(path).read()):
        points = [(float(x), float(y)) for x, y in re.findall(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)", value)]
        if not points:
            continue
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        if max(xs) - min(xs) <= MARKER_SPAN_UM and max(ys) - min(ys) <= MARKER_SPAN_UM:
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return boxes


def draw_windows(drc_dir, die):
    # A window that the routing layers leave open between two slots (a few wires near its edge,
    # over a macro) is placed by the deck's markers of rules that stock blocks break. One that
    # neither places is counted as unidentified, and not as read.
    columns, rows, pitch_x, pitch_y = grid(die)
    logs = glob.glob(f"{drc_dir}/window*.log")
    if not logs:
        sys.exit(f"FAIL: no window logs in {drc_dir}")
    found = {}
    unidentified = []
    for log in logs:
        name = os.path.basename(log)[:-len(".log")]
        place = None
        gds = f"{drc_dir}/{name}.gds"
        if os.path.exists(gds):
            extents = layer_extents(gds)
            upright = [(box.left, box.right) for layer, box in extents.items() if layer in UPRIGHT_LAYERS]
            across = [(box.bottom, box.top) for layer, box in extents.items() if layer in ACROSS_LAYERS]
            columns_fit = fitting_slots(upright, die[0], pitch_x, columns)
            rows_fit = fitting_slots(across, die[1], pitch_y, rows)
            if len(columns_fit) == 1 and len(rows_fit) == 1:
                place = (columns_fit[0], rows_fit[0])
        if place is None:
            report = f"{drc_dir}/{name}.lyrdb"
            if not os.path.exists(report):
                sys.exit(f"FAIL: {name} has neither a placed GDS nor a marker database")
            boxes = marker_boxes(report)
            columns_fit = fitting_slots([(box[0], box[2]) for box in boxes], die[0], pitch_x, columns)
            rows_fit = fitting_slots([(box[1], box[3]) for box in boxes], die[1], pitch_y, rows)
            if len(columns_fit) == 1 and len(rows_fit) == 1:
                place = (columns_fit[0], rows_fit[0])
        if place is None:
            unidentified.append(name)
            continue
        if place in found.values():
            sys.exit(f"FAIL: {name}: window {place} found twice in one draw")
        found[name] = place
    return set(found.values()), unidentified


def drc_verdict(report_path):
    if not os.path.exists(report_path):
        sys.exit(f"FAIL: {report_path} is missing")
    report = json.load(open(report_path))
    check = report.get("checks", {}).get("drc")
    if check is None:
        sys.exit(f"FAIL: {report_path} has no drc check")
    notes = " ".join(check.get("notes", []))
    match = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
    if match is None:
        sys.exit(f"FAIL: {report_path}: no note on the windows that the deck ran on")
    return check["status"], int(match.group(1)), int(match.group(2)), report.get("inputs", {})


def write_draw(args):
    die = die_area(args.def_file)
    status, ran, total, inputs = drc_verdict(f"{args.run}/report.json")
    columns, rows, _, _ = grid(die)
    if columns * rows != total:
        sys.exit(f"FAIL: {columns} x {rows} windows from the DEF, {total} in the report")
    windows, unidentified = draw_windows(f"{args.run}/drc", die)
    if len(windows) + len(unidentified) != ran:
        sys.exit(f"FAIL: {len(windows) + len(unidentified)} windows found, the report says the deck ran on {ran}")
    gds_hash = next((value for key, value in inputs.items() if key.endswith(".gds")), None)
    if gds_hash is None:
        sys.exit(f"FAIL: the report names no GDS among its inputs")
    with open(args.out, "w") as handle:
        handle.write(f"# windows of one draw of the drc check, written by scripts/drc_windows.py draw\n")
        handle.write(f"draw {args.draw}\n")
        handle.write(f"verdict {status}\n")
        handle.write(f"gds_sha256 {gds_hash}\n")
        handle.write(f"grid {columns} {rows}\n")
        for column, row in sorted(windows, key=lambda item: (item[1], item[0])):
            handle.write(f"window {column} {row}\n")
        for name in sorted(unidentified):
            handle.write(f"unidentified {name}\n")
    print(f"draw {args.draw}: {status}, {len(windows)} windows placed, {len(unidentified)} unidentified")


def read_draw(path):
    draw = {"windows": set(), "unidentified": []}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "window" and len(words) == 3:
            draw["windows"].add((int(words[1]), int(words[2])))
        elif words[0] == "unidentified" and len(words) == 2:
            draw["unidentified"].append(words[1])
        elif words[0] == "grid" and len(words) == 3:
            draw["grid"] = (int(words[1]), int(words[2]))
        elif words[0] in ("draw", "verdict", "gds_sha256") and len(words) == 2:
            draw[words[0]] = words[1]
        else:
            sys.exit(f"FAIL: {path}: line not understood: {line.strip()}")
    for key in ("draw", "verdict", "gds_sha256", "grid"):
        if key not in draw:
            sys.exit(f"FAIL: {path} has no {key} line")
    return draw


def read_windows(path):
    windows = set()
    for line in open(path):
        words = line.split()
        if words and words[0] == "window":
            if len(words) != 3:
                sys.exit(f"FAIL: {path}: line not understood: {line.strip()}")
            windows.add((int(words[1]), int(words[2])))
    return windows


def write_union(args):
    draws = [read_draw(path) for path in args.draws]
    if not draws:
        sys.exit("FAIL: no draws given")
    grids = {draw["grid"] for draw in draws}
    if len(grids) != 1:
        sys.exit(f"FAIL: the draws disagree on the window grid: {sorted(grids)}")
    columns, rows = grids.pop()
    order = sorted(draws, key=lambda draw: (draw["draw"].isdigit(), int(draw["draw"]) if draw["draw"].isdigit() else 0))
    read = set()
    lines = []
    for draw in order:
        passing = draw["verdict"] == "pass"
        before = len(read)
        if passing:
            read |= draw["windows"]
        lines.append(f"draw {draw['draw']} {draw['verdict']} windows {len(draw['windows'])} unidentified {len(draw['unidentified'])} new {len(read) - before} union {len(read)}")
    hashes = {}
    for draw in order:
        hashes.setdefault(draw["gds_sha256"], []).append(draw["draw"])
    every = {(column, row) for column in range(columns) for row in range(rows)}
    unread = sorted(every - read, key=lambda item: (item[1], item[0]))
    eco_line = None
    if args.start and args.final:
        import eco_windows
        die = die_area(args.final)
        _, _, pitch_x, pitch_y = grid(die)
        start = eco_windows.components(args.start)
        final = eco_windows.components(args.final)
        added = [final[name] for name in final if name not in start and not final[name][0].startswith("FILLER")]
        outside = [cell for cell in added
                   if (int((cell[1] - die[0]) // pitch_x), int((cell[2] - die[1]) // pitch_y)) not in read]
        eco_line = f"eco_cells {len(added)} in_unread_windows {len(outside)}"
    required_unread = []
    if args.required:
        required = read_windows(args.required)
        required_unread = sorted(required - read, key=lambda item: (item[1], item[0]))
    with open(args.out, "w") as handle:
        handle.write("# union of the windows read by passing draws of the drc check, written by\n")
        handle.write("# scripts/drc_windows.py union from the per-draw lists beside it\n")
        handle.write(f"grid {columns} {rows}\n")
        for gds_hash, names in hashes.items():
            handle.write(f"gds_sha256 {gds_hash} draws {' '.join(names)}\n")
        for line in lines:
            handle.write(line + "\n")
        handle.write(f"read {len(read)} of {len(every)}\n")
        if eco_line:
            handle.write(eco_line + "\n")
        if args.required:
            handle.write(f"required {len(required)} from {args.required} unread {len(required_unread)}\n")
            for column, row in required_unread:
                handle.write(f"required_unread {column} {row}\n")
        for column, row in unread:
            handle.write(f"unread {column} {row}\n")
    print(f"{len(draws)} draws, {len(read)} of {len(every)} windows read by a passing draw, {len(unread)} unread")
    if required_unread:
        print(f"FAIL: {len(required_unread)} of the {len(required)} windows in {args.required} were read by no passing draw")
        sys.exit(1)
    failed = [draw["draw"] for draw in draws if draw["verdict"] != "pass"]
    if failed:
        print(f"FAIL: draws that did not pass: {' '.join(failed)}")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw = commands.add_parser("draw", help="the windows of one drc run")
    draw.add_argument("--run", required=True, help="the --out folder of a sign-off run with the drc check")
    draw.add_argument("--def", dest="def_file", required=True, help="the DEF whose die was checked")
    draw.add_argument("--draw", required=True, help="the draw's name: its seed, or default")
    draw.add_argument("--out", required=True)
    union = commands.add_parser("union", help="the union of several draws")
    union.add_argument("--out", required=True)
    union.add_argument("--start", help="DEF before the ECO, to count the ECO's cells in unread windows")
    union.add_argument("--final", help="DEF after the ECO")
    union.add_argument("--required", help="windows that a passing draw must read, as the window lines of scripts/gds_xor.py")
    union.add_argument("draws", nargs="+")
    args = parser.parse_args()
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    if args.command == "draw":
        write_draw(args)
    else:
        write_union(args)


if __name__ == "__main__":
    main()
