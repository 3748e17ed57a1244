#!/usr/bin/env python3
import argparse
import glob
import re
import sys

import klayout.db as db

# A window's GDS holds the layout clipped to the window, except some supply shapes, which come
# whole. The window's box is taken from the layer with the most shapes among those whose
# shapes span 12 um at most.
WINDOW_SPAN_UM = 12.0


def components(path):
    text = open(path).read()
    start = text.find("COMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"FAIL: {path} has no COMPONENTS section")
    placed = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", text[start:end], re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        if place is None:
            sys.exit(f"FAIL: {path}: {name} is not placed")
        placed[name] = (master, int(place.group(2)) / 1000.0, int(place.group(3)) / 1000.0)
    return placed


def window_box(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    best = None
    for index in layout.layer_indexes():
        layer_box = db.Box()
        count = 0
        for shape in top.shapes(index).each():
            layer_box += shape.bbox()
            count += 1
        if count == 0:
            continue
        layer_box = layer_box.to_dtype(layout.dbu)
        if layer_box.width() <= WINDOW_SPAN_UM and layer_box.height() <= WINDOW_SPAN_UM:
            if best is None or count > best[0]:
                best = (count, layer_box)
    if best is None:
        sys.exit(f"FAIL: {path} holds no layer clipped to a window")
    return best[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--drc", required=True, help="drc folder of a sign-off run, with its window GDS files")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    added = [(name,) + final[name] for name in final
             if name not in start and not final[name][0].startswith("FILLER")]
    files = sorted(glob.glob(f"{args.drc}/window*.gds"), key=lambda path: int(re.search(r"window(\d+)", path).group(1)))
    if not files:
        sys.exit(f"FAIL: no window GDS in {args.drc}")

    # a cell counts for a window when its origin lies in the window's box
    held = set()
    windows = []
    for path in files:
        box = window_box(path)
        inside = [name for name, master, x, y in added if box.left <= x < box.right and box.bottom <= y < box.top]
        held.update(inside)
        if inside:
            windows.append((path.split("/")[-1], box, len(inside)))
    for name, box, count in windows:
        print(f"{name} x {box.left:.2f} to {box.right:.2f} y {box.bottom:.2f} to {box.top:.2f} um: {count} ECO cells")
    print(f"eco windows: {len(windows)} of {len(files)} checked windows hold {len(held)} of the {len(added)} cells that the ECO added")


if __name__ == "__main__":
    main()
