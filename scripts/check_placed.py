#!/usr/bin/env python3
"""Hold a placed lzd_engine to its floorplan and scan targets."""

import argparse
import os
import re
import sys


def read_settings(path):
    """Values of the plain 'set' lines of a Tcl settings file."""
    values = {}
    text = open(path).read().replace("\\\n", " ")

    def expand(word):
        word = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), word)
        word = re.sub(r"\$\{(\w+)\}|\$(\w+)", lambda m: str(values.get(m.group(1) or m.group(2), "")), word)
        return word

    for line in text.splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("[list") and value.endswith("]"):
            values[name] = [expand(item) for item in value[5:-1].split()]
        elif value.startswith("{") and value.endswith("}"):
            values[name] = value[1:-1].split()
        elif value.startswith("["):
            continue
        else:
            values[name] = expand(value)
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "special": []}
    text = open(path).read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, count_x, step_x))

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        design["components"][unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }

    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        design["pins"][unescape(match.group(1))] = {
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "layer": layer.group(1) if layer else None,
            "special": "+ SPECIAL" in entry,
        }

    for entry in section("NETS").split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        design["nets"][unescape(match.group(1))] = pins

    # supply wires, with the pads of the via stacks apart
    for wire in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE (\w+))? \( (-?\d+) (-?\d+)(?: \d+)? \) \(", section("SPECIALNETS")):
        layer, width, shape = wire.group(1), int(wire.group(2)), wire.group(3)
        design["special"].append((layer, "pad" if shape == "DRCFILL" or width == 0 else "wire"))
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [settings["tech_lef"]] + settings["cell_lefs"] + settings["macro_lefs"]
    for path in lefs:
        if not os.path.isfile(path):
            print("FAIL  inputs      LEF %s is missing" % path)
            return 1
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    units = design["units"]
    results = []

    def report(name, passed, text):
        results.append(passed)
        print("%s  %-11s %s" % ("PASS" if passed else "FAIL", name, text))

    die_lx, die_ly, die_ux, die_uy = (value / units for value in design["die"])
    margin = float(settings["core_margin"])
    core = (die_lx + margin, die_ly + margin, die_ux - margin, die_uy - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    def box(name, info):
        width, height = sizes[info["master"]]
        if info["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = info["x"] / units, info["y"] / units
        return (x, y, x + width, y + height)

    bank_master = settings["bank_master"]
    queue_master = settings["queue_master"]
    macros = {name: info for name, info in design["components"].items() if info["master"] in (bank_master, queue_master)}
    banks = sorted((name for name, info in macros.items() if info["master"] == bank_master),
                   key=lambda name: macros[name]["x"])
    queues = sorted((name for name, info in macros.items() if info["master"] == queue_master),
                    key=lambda name: macros[name]["y"])
    unplaced = [name for name, info in design["components"].items() if info["x"] is None]
    unknown = sorted({info["master"] for info in design["components"].values() if info["master"] not in sizes})
    if unplaced or unknown or len(banks) != 8 or len(queues) != 3:
        report("inputs", False, "%d unplaced cells, masters without LEF %s, %d banks, %d queue macros"
               % (len(unplaced), unknown[:3], len(banks), len(queues)))
        return 1

    # starting utilization from the synthesized netlist
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    for master in re.findall(r"^\s+(\w+)\s+\S+\s*\($", open(args.netlist).read(), re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if master in (bank_master, queue_master):
            macro_area += width * height
        else:
            cell_area += width * height
            cells += 1
    if cells == 0:
        report("utilization", False, "no cells read from %s" % args.netlist)
        return 1
    target = float(settings["target_utilization"])
    starting = (cell_area + macro_area) / core_area
    placed_area = sum(sizes[info["master"]][0] * sizes[info["master"]][1] for info in design["components"].values())
    die_width, die_height = die_ux - die_lx, die_uy - die_ly
    fixed = (float(settings["die_width"]), float(settings["die_height"]))
    report("outline", abs(die_width - fixed[0]) < 0.001 and abs(die_height - fixed[1]) < 0.001,
           "die %.3f x %.3f um (%.0f um2), fixed outline %.3f x %.3f um; starting utilization %.1f%% in it "
           "(%d cells of %.0f um2 and macros of %.0f um2 over %.0f um2) beside the %.0f%% it was sized for; placed %.1f%%"
           % (die_width, die_height, die_width * die_height, fixed[0], fixed[1], 100 * starting, cells, cell_area,
              macro_area, core_area, 100 * target, 100 * placed_area / core_area))
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    report("aspect", abs(aspect - float(settings["core_aspect"])) <= 0.05,
           "core %.1f x %.1f um, %.3f:1" % (core[2] - core[0], core[3] - core[1], aspect))

    # macros inside the core, apart, with their halos
    halo = float(settings["macro_halo"])
    boxes = {name: box(name, macros[name]) for name in macros}
    faults = []
    for name, (lx, ly, ux, uy) in boxes.items():
        info = macros[name]
        if lx < core[0] - 1e-6 or ly < core[1] - 1e-6 or ux > core[2] + 1e-6 or uy > core[3] + 1e-6:
            faults.append("%s outside the core" % name)
        if info["status"] not in ("FIXED", "FIRM"):
            faults.append("%s is %s" % (name, info["status"]))
        if info["halo"] is None or min(info["halo"]) < round(halo * units):
            faults.append("%s has halo %s" % (name, info["halo"]))
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = boxes[names[first]], boxes[names[second]]
            if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                faults.append("%s overlaps %s" % (names[first], names[second]))
    keepouts = [(lx - halo, ly - halo, ux + halo, uy + halo) for lx, ly, ux, uy in boxes.values()]
    intruders = []
    for name, info in design["components"].items():
        if name in macros:
            continue
        lx, ly, ux, uy = box(name, info)
        for area in keepouts:
            if lx < area[2] - 1e-6 and area[0] < ux - 1e-6 and ly < area[3] - 1e-6 and area[1] < uy - 1e-6:
                intruders.append(name)
                break
    rows_in = 0
    for x, y, count, step in design["rows"]:
        lx, ly = x / units, y / units
        ux, uy = lx + count * step / units, ly + 0.27
        for area in keepouts:
            if lx < area[2] - 1e-6 and area[0] < ux - 1e-6 and ly < area[3] - 1e-6 and area[1] < uy - 1e-6:
                rows_in += 1
                break
    report("keep-outs", not faults and not intruders and not rows_in,
           "%d macros, halo %.1f um: %s; %d cells and %d rows inside a keep-out%s"
           % (len(macros), halo, "; ".join(faults) or "inside the core, apart", len(intruders), rows_in,
              " (%s)" % intruders[0] if intruders else ""))

    # banks: one row of mirrored pairs facing their channels, pairs back to back
    channel = float(settings["bank_channel"])
    faults = []
    if len({macros[name]["y"] for name in banks}) != 1:
        faults.append("banks not in one row")
    for index, name in enumerate(banks):
        wanted = "FN" if index % 2 == 0 else "N"
        if macros[name]["orient"] != wanted:
            faults.append("%s is %s, not %s" % (name, macros[name]["orient"], wanted))
    channels = []
    for pair in range(len(banks) // 2):
        west, east = boxes[banks[2 * pair]], boxes[banks[2 * pair + 1]]
        gap = east[0] - west[2]
        channels.append((west[2], east[0]))
        if abs(gap - channel) > 0.5:
            faults.append("channel %d is %.2f um" % (pair, gap))
        if pair:
            back = west[0] - boxes[banks[2 * pair - 1]][2]
            if back < -1e-6 or back > 0.5:
                faults.append("pairs %d and %d stand %.2f um apart" % (pair - 1, pair, back))
    bank_box = boxes[banks[0]]
    if bank_box[1] - core[1] < 10 or core[3] - bank_box[3] < 10:
        faults.append("bank row leaves %.1f um south and %.1f um north" % (bank_box[1] - core[1], core[3] - bank_box[3]))
    # The queue macros step in from the core edge until their pins lie on the M5 tracks (48 nm)
    # and on both the M4 tracks and the rows (2.16 um).
    for index, name in enumerate(queues):
        lx, ly, ux, uy = boxes[name]
        if macros[name]["orient"] != "FN":
            faults.append("%s is %s, not FN" % (name, macros[name]["orient"]))
        if lx < core[0] - 1e-6 or lx - core[0] >= 0.048:
            faults.append("%s is not at the west edge" % name)
        if ly > core[1] + index * 40 + 2.16:
            faults.append("%s is not at the south end" % name)
        if ux > bank_box[0]:
            faults.append("%s reaches the bank row" % name)
    report("orientation", not faults,
           "; ".join(faults) or "8 banks in 4 mirrored pairs (FN N), channels %s um, 3 queue macros FN at the south-west"
           % " ".join("%.2f" % (east - west) for west, east in channels))

    # pins by interface
    sides = {"west": ("s_in_", "csr_"), "east": ("m_out_",), "north": ("m_rf_",),
             "south": ("clk_eng", "scan_clk", "rst_", "clk_sync", "scan_mode", "scan_en", "scan_in", "scan_out")}
    tolerance = 0.5

    def side(pin):
        if pin["x"] is None:
            return None
        x, y = pin["x"] / units, pin["y"] / units
        if x <= die_lx + tolerance:
            return "west"
        if x >= die_ux - tolerance:
            return "east"
        if y <= die_ly + tolerance:
            return "south"
        if y >= die_uy - tolerance:
            return "north"
        return None

    faults = []
    counts = {}
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    for name, pin in signal_pins.items():
        wanted = [edge for edge, prefixes in sides.items() if name.startswith(prefixes)]
        found = side(pin)
        counts[found] = counts.get(found, 0) + 1
        if not wanted:
            faults.append("%s belongs to no interface" % name)
        elif found != wanted[0]:
            faults.append("%s on %s, not %s" % (name, found, wanted[0]))
    clock = signal_pins.get("clk_eng")
    if clock is None or abs(clock["x"] / units - (die_lx + die_ux) / 2) > 1.0:
        faults.append("clk_eng is not at the middle of the south edge")
    for bit in range(256):
        pin = signal_pins.get("m_rf_rdata[%d]" % bit)
        west, east = channels[bit // 64]
        if pin is None or not west - tolerance <= pin["x"] / units <= east + tolerance:
            faults.append("m_rf_rdata[%d] is not above channel %d" % (bit, bit // 64))
    east_y = [pin["y"] / units for name, pin in signal_pins.items() if name.startswith("m_out_")]
    if east_y and max(east_y) - min(east_y) < 0.8 * (core[3] - core[1]):
        faults.append("m_out pins span only %.0f um of the east edge" % (max(east_y) - min(east_y)))
    report("pin sides", not faults,
           "; ".join(faults[:4]) + (" and %d more" % (len(faults) - 4) if len(faults) > 4 else "") if faults else
           "%d pins: west %d, east %d, north %d, south %d; clk_eng at the middle, refetch data over its channels"
           % (len(signal_pins), counts.get("west", 0), counts.get("east", 0), counts.get("north", 0), counts.get("south", 0)))

    # scan chains
    chains = int(settings["scan_chains"])
    flop_prefix = settings["scan_flop_to"]
    loads = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
            drivers[(inst, pin)] = net
    flops = {name for name, info in design["components"].items() if info["master"].startswith(flop_prefix)}

    def through_buffers(net, seen):
        """The loads of a net, looking through buffers and inverters."""
        found = []
        for inst, pin in loads.get(net, []):
            master = design["components"].get(inst, {}).get("master", "")
            if inst != "PIN" and re.match(r"(CK)?(BUF|INV|HB)\w*_ASAP7", master) and pin == "A" and inst not in seen:
                seen.add(inst)
                output = drivers.get((inst, "Y"))
                if output:
                    found += through_buffers(output, seen)
            else:
                found.append((inst, pin))
        return found

    faults = []
    lengths = []
    visited = set()
    for chain in range(chains):
        net = drivers.get(("PIN", "scan_in[%d]" % chain))
        length = 0
        ended = None
        while net is not None and ended is None:
            steps = [(inst, pin) for inst, pin in through_buffers(net, set()) if pin == "SI" or inst == "PIN"]
            following = [inst for inst, pin in steps if pin == "SI"]
            outputs = [pin for inst, pin in steps if inst == "PIN" and pin.startswith("scan_out")]
            if len(following) + len(outputs) != 1:
                faults.append("chain %d forks or breaks after %d flops" % (chain, length))
                break
            if outputs:
                ended = outputs[0]
                break
            flop = following[0]
            if flop in visited:
                faults.append("chain %d meets %s twice" % (chain, flop))
                break
            visited.add(flop)
            length += 1
            net = drivers.get((flop, "QN"))
        if ended != "scan_out[%d]" % chain:
            faults.append("chain %d ends at %s" % (chain, ended))
        lengths.append(length)
    missed = flops - visited
    if missed:
        faults.append("%d scan flops in no chain" % len(missed))
    for name in sorted(flops):
        enable = drivers.get((name, "SE"))
        source = enable
        for _ in range(20):
            if source is None or ("PIN", "scan_en") in loads.get(source, []):
                break
            driver = [inst for inst, pin in loads.get(source, []) if (inst, "Y") in drivers and drivers[(inst, "Y")] == source]
            source = drivers.get((driver[0], "A")) if driver else None
        if source is None or ("PIN", "scan_en") not in loads.get(source, []):
            faults.append("%s has SE on %s, not scan_en" % (name, enable))
            break
    plain = [name for name, info in design["components"].items()
             if info["master"].startswith("DFF") and not info["master"].startswith("DFFASRHQN")]
    if plain:
        faults.append("%d flops without scan, such as %s" % (len(plain), plain[0]))
    report("scan", not faults,
           "; ".join(faults[:4]) if faults else "%d chains of %d to %d flops, %d flops, scan_en on every SE"
           % (chains, min(lengths), max(lengths), len(visited)))

    # routing and grid layers
    levels = {"M%d" % level: level for level in range(1, 10)}
    low, high = settings["signal_layers"].split("-")
    top = settings["top_signal_layer"]
    grid = set(settings["grid_layers"])
    faults = []
    if levels[low] < 1 or levels[high] > levels[top] or levels[top] > 7:
        faults.append("signals on %s" % settings["signal_layers"])
    if grid - {"M1", "M2", "M8", "M9"}:
        faults.append("grid on %s" % " ".join(sorted(grid)))
    wires = {layer for layer, kind in design["special"] if kind == "wire"}
    pads = {layer for layer, kind in design["special"] if kind == "pad"}
    if not wires:
        faults.append("the DEF has no supply wires")
    if wires - grid:
        faults.append("supply wires on %s" % " ".join(sorted(wires - grid)))
    high_pins = [name for name, pin in signal_pins.items() if pin["layer"] and levels.get(pin["layer"], 99) > levels[top]]
    if high_pins:
        faults.append("%d pins above %s" % (len(high_pins), top))
    report("layers", not faults,
           "; ".join(faults) or "signals %s, supply wires on %s and stack pads on %s, pins on %s"
           % (settings["signal_layers"], " ".join(sorted(wires)), " ".join(sorted(pads)),
              " ".join(sorted({pin["layer"] for pin in signal_pins.values()}))))

    failed = results.count(False)
    print("%d of %d checks passed" % (len(results) - failed, len(results)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
