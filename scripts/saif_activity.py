#!/usr/bin/env python3
import argparse
import re
import sys

# The timer's SAIF reader stops at the escaped instance names of a flat netlist, and it reads
# activity for the ports of an instance only. The nets of the design's top are therefore turned
# into a Tcl file for the power script, with the nets grouped by activity to keep the calls few.


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scope", required=True, help="instance path of the design, such as lzd_tb/dut")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        text = open(args.input).read()
    except OSError as error:
        fail(f"SAIF: {error}")
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\s*\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\s*\)", text)
    if not timescale or not duration:
        fail(f"{args.input}: no TIMESCALE or DURATION")
    tick_ps = int(timescale.group(1)) * {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}[timescale.group(2)]
    duration_ps = int(duration.group(1)) * tick_ps

    # the NET block directly below the scope
    position = 0
    for name in args.scope.split("/"):
        match = re.compile(r"\(INSTANCE\s+" + re.escape(name) + r"\s").search(text, position)
        if not match:
            fail(f"{args.input}: no instance {name} of scope {args.scope}")
        position = match.end()
    block = re.compile(r"\(NET\s").search(text, position)
    if not block:
        fail(f"{args.input}: no nets under {args.scope}")
    entry = re.compile(r"\s*\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TC\s+(\d+)\)(?:\s+\(IG\s+\d+\))?\s*\)")
    position = block.end()
    nets = []
    while True:
        match = entry.match(text, position)
        if not match:
            break
        nets.append(match.groups())
        position = match.end()
    if not re.match(r"\s*\)", text[position:]):
        fail(f"{args.input}: unparsed net entry near: {text[position:position + 120].strip()}")
    if not nets:
        fail(f"{args.input}: no nets under {args.scope}")

    groups = {}
    for name, high_zero, high_one, unknown, toggles in nets:
        total = int(high_zero) + int(high_one) + int(unknown)
        duty = int(high_one) / total if total else 0.0
        density = int(toggles) / duration_ps
        plain = re.sub(r"\\(.)", r"\1", name)
        groups.setdefault((f"{density:.3e}", f"{duty:.2f}"), []).append(plain)

    with open(args.output, "w") as out:
        out.write(f"# written by scripts/saif_activity.py from {args.input}\n")
        out.write(f"set ::own_activity_window_ps {duration_ps:.0f}\n")
        out.write(f"set ::own_activity_nets {len(nets)}\n")
        for (density, duty), names in sorted(groups.items()):
            out.write(f"own_net_activity {density} {duty} {{" + " ".join("{" + name + "}" for name in names) + "}\n")
    print(f"saif: {len(nets)} nets of {args.scope} over {duration_ps / 1000.0:.1f} ns, {len(groups)} activity groups")


if __name__ == "__main__":
    main()
