#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# edge of each interface, by port name
EDGES = [("s_in_", "west"), ("csr_", "west"), ("m_out_", "east"), ("m_rf_", "north")]
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
BLOCKED_LAYERS = [f"M{level}" for level in range(1, 10)]
CLOCK_PINS = ["clk_eng", "scan_clk"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def netlist_ports(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    module = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        fail(f"{path}: no module {top}")
    ports = set()
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", module.group(2)):
        for name in names.replace("\n", " ").split(","):
            name = name.strip()
            if not name:
                continue
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    if not ports:
        fail(f"{path}: module {top} has no ports")
    return ports


def shapes(body):
    found = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            found.append((layer, *map(float, words[1:5])))
        elif words[0] == "POLYGON":
            fail(f"polygon on {layer} is not read by this check: {line.strip()}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="lzd_engine")
    args = parser.parse_args()

    try:
        text = open(args.lef).read()
    except OSError as error:
        fail(f"{args.lef}: {error}")
    macro = re.search(r"^MACRO\s+(\S+)\n(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macro or macro.group(1) != args.top:
        fail(f"{args.lef}: no MACRO {args.top}")
    body = macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        fail(f"{args.lef}: no SIZE")
    width, height = map(float, size.groups())
    tolerance = 0.0005

    pins = {}
    for name, pin_body in re.findall(r"^  PIN\s+(\S+)\n(.*?)^  END\s+\1\s*$", body, re.S | re.M):
        if name in pins:
            fail(f"pin {name} is written twice")
        use = re.search(r"USE\s+(\w+)", pin_body)
        pins[name] = (use.group(1) if use else "", shapes(pin_body))

    problems = []
    ports = netlist_ports(args.netlist, args.top)
    for name in sorted(ports - set(pins)):
        problems.append(f"port {name} has no pin")
    for name in sorted(set(pins) - ports - set(SUPPLIES)):
        problems.append(f"pin {name} is no port of the netlist")

    # supply pins
    for name, use in SUPPLIES.items():
        if name not in pins:
            problems.append(f"no supply pin {name}")
            continue
        pin_use, pin_shapes = pins[name]
        if pin_use != use:
            problems.append(f"{name} has USE {pin_use}, not {use}")
        if not pin_shapes or any(shape[0] != SUPPLY_LAYER for shape in pin_shapes):
            problems.append(f"{name} is not on {SUPPLY_LAYER} alone")

    # signal pins: edge and layer
    counts = collections.Counter()
    for name in sorted(ports & set(pins)):
        pin_use, pin_shapes = pins[name]
        if len(pin_shapes) != 1:
            problems.append(f"pin {name} has {len(pin_shapes)} shapes")
            continue
        layer, left, bottom, right, top = pin_shapes[0]
        touching = [edge for edge, at in (("west", left <= tolerance), ("east", right >= width - tolerance),
                                           ("south", bottom <= tolerance), ("north", top >= height - tolerance)) if at]
        expected = next((edge for prefix, edge in EDGES if name.startswith(prefix)), "south")
        if touching != [expected]:
            problems.append(f"pin {name} touches {touching or 'no edge'}, expected the {expected} edge")
        if layer != EDGE_LAYERS[expected]:
            problems.append(f"pin {name} is on {layer}, expected {EDGE_LAYERS[expected]}")
        if name in CLOCK_PINS and pin_use != "CLOCK":
            problems.append(f"clock pin {name} has USE {pin_use}")
        counts[(expected, layer)] += 1

    clock = pins.get("clk_eng")
    if clock and clock[1]:
        middle = (clock[1][0][1] + clock[1][0][3]) / 2
        if abs(middle - width / 2) > 1.0:
            problems.append(f"clk_eng at x {middle:.3f} um, not within 1 um of the middle of the south edge ({width / 2:.3f} um)")

    # obstructions over the whole block on every routing layer
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.S | re.M)
    covered = set()
    if obstruction:
        for layer, left, bottom, right, top in shapes(obstruction.group(1)):
            if left <= tolerance and bottom <= tolerance and right >= width - tolerance and top >= height - tolerance:
                covered.add(layer)
    for layer in BLOCKED_LAYERS:
        if layer not in covered:
            problems.append(f"no obstruction over the whole block on {layer}")

    for edge in ("west", "east", "north", "south"):
        layers = sorted(layer for (side, layer) in counts if side == edge)
        print(f"lef: {edge} edge {sum(counts[(edge, layer)] for layer in layers)} pins on {', '.join(layers) or 'no layer'}")
    print(f"lef: {args.top} {width} x {height} um, {len(pins)} pins, obstructions over the whole block on {', '.join(sorted(covered))}")
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        fail(f"{len(problems)} faults in {args.lef}")
    print(f"PASS: {args.lef} has every port on its edge and layer, the supply pins and the obstructions")


if __name__ == "__main__":
    main()
