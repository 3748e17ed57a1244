#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

STARTING_PCT = 53.0
LEFT_OUT = re.compile(r"^(FILLER|FILLERxp5|DECAPx\w+)_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(str(error))


def lef_sizes(lef_dir):
    sizes = {}
    files = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
    files += [os.path.join(lef_dir, name) for name in ("fakeram7_2048x39.lef", "fakeregfile_128x64.lef")]
    for path in files:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              read(path), flags=re.S | re.M):
            sizes[name] = float(width) * float(height)
    if not sizes:
        fail(f"no cell sizes read from {lef_dir}")
    return sizes


def read_def(path, sizes):
    text = read(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail(f"{path}: no UNITS line")
    scale = float(units.group(1))

    # core as the box of the placement rows
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, flags=re.M)
    if not rows:
        fail(f"{path}: no placement rows")
    site_height = 0.27 * scale
    left = min(int(row[1]) for row in rows)
    bottom = min(int(row[2]) for row in rows)
    right = max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows)
    top = max(int(row[2]) for row in rows) + site_height
    core = (right - left) * (top - bottom) / scale / scale
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, flags=re.M)
    if not die:
        fail(f"{path}: no DIEAREA line")
    die_size = ((int(die.group(3)) - int(die.group(1))) / scale, (int(die.group(4)) - int(die.group(2))) / scale)

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(2), flags=re.S | re.M)
    if len(components) != int(section.group(1)):
        fail(f"{path}: {len(components)} components read of {section.group(1)}")
    area = {"cells": 0.0, "macros": 0.0, "left_out": 0.0}
    unplaced = 0
    for name, master, rest in components:
        if master not in sizes:
            fail(f"{path}: no size for {master}")
        if not re.search(r"\+\s*(PLACED|FIXED|COVER)", rest):
            unplaced += 1
        if LEFT_OUT.match(master):
            area["left_out"] += sizes[master]
        elif master.startswith("fake"):
            area["macros"] += sizes[master]
        else:
            area["cells"] += sizes[master]
    return core, area, unplaced, (right - left) / (top - bottom), die_size


def netlist_area(path, sizes):
    text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S)
    area = 0.0
    macros = 0.0
    count = 0
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cell = match.group(1)
        if cell not in sizes:
            fail(f"{path}: no size for {cell}")
        count += 1
        if cell.startswith("fake"):
            macros += sizes[cell]
        else:
            area += sizes[cell]
    if count == 0:
        fail(f"{path}: no instance")
    return area, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized netlist, for the starting figure")
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--outline", help="settings file whose die_width and die_height the layout must keep")
    args = parser.parse_args()

    outline = None
    if args.outline:
        values = dict(re.findall(r"^set\s+(die_width|die_height)\s+([\d.]+)\s*$", read(args.outline), flags=re.M))
        if len(values) != 2:
            fail(f"{args.outline}: no die_width and die_height")
        outline = (float(values["die_width"]), float(values["die_height"]))

    sizes = lef_sizes(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef"))
    synth_cells, synth_macros = netlist_area(args.synth, sizes)
    lines = []
    failures = []

    stages = {}
    for stage, path in (("placed", args.placed), ("routed", args.routed)):
        core, area, unplaced, aspect, die = read_def(path, sizes)
        used = area["cells"] + area["macros"]
        stages[stage] = (core, used)
        lines.append(f"{stage}: {path}, core {core:.1f} um2 (aspect {aspect:.3f}), cells and taps "
                     f"{area['cells']:.1f} um2, macros {area['macros']:.1f} um2, fill and decaps left out "
                     f"{area['left_out']:.1f} um2, utilization {100.0 * used / core:.2f}%")
        if unplaced:
            failures.append(f"{stage}: {unplaced} components not placed")
        if outline:
            if abs(die[0] - outline[0]) > 0.001 or abs(die[1] - outline[1]) > 0.001:
                failures.append(f"{stage}: die {die[0]:.3f} x {die[1]:.3f} um, not the outline "
                                f"{outline[0]:.3f} x {outline[1]:.3f} um of {args.outline}")
            else:
                lines.append(f"{stage}: die {die[0]:.3f} x {die[1]:.3f} um, the outline of {args.outline}")

    core = stages["placed"][0]
    starting = 100.0 * (synth_cells + synth_macros) / core
    lines.insert(0, f"starting: synthesized cells {synth_cells:.1f} um2 and macros {synth_macros:.1f} um2 "
                    f"from {args.synth} over the placed core, {starting:.2f}% in the outline fixed at RTL freeze, "
                    f"which was sized for {STARTING_PCT:.0f}%")
    if abs(stages["routed"][0] - core) > 0.01 * core:
        failures.append("the routed core differs from the placed core")
    for stage in ("placed", "routed"):
        stage_core, used = stages[stage]
        growth = 100.0 * used / stage_core - starting
        lines.append(f"{stage} utilization {100.0 * used / stage_core:.2f}%, "
                     f"{growth:+.2f} points against the starting figure")

    lines += [f"FAIL: {failure}" for failure in failures]
    lines.append("PASS: utilization" if not failures else f"FAIL: {len(failures)} misses")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
