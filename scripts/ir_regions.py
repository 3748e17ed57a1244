#!/usr/bin/env python3
"""Worst static drop by floorplan region, from a voltage file of the IR estimate or the sign-off."""
import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
parser.add_argument("--voltage", required=True)
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--top", type=int, default=8)
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
sizes = {"fakeram7_2048x39": (20.33, 166.6), "fakeregfile_128x64": (8.36, 33.6)}
macros = []
for name, master, x, y in re.findall(r"- (\S+) (fake\S+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)", text):
    w, h = sizes[master]
    macros.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, w, h))
banks = sorted((m for m in macros if m[1].startswith("fakeram")), key=lambda m: m[2])
queues = [m for m in macros if m[1].startswith("fakeregfile")]
if len(banks) != 8 or len(queues) != 3:
    sys.exit("ir_regions: expected 8 banks and 3 queue macros in the DEF")
bank_y0 = banks[0][3]
bank_y1 = bank_y0 + banks[0][5]
channels = [(banks[2 * i][2] + banks[2 * i][4], banks[2 * i + 1][2]) for i in range(4)]
west_edge = banks[0][2]
east_edge = banks[-1][2] + banks[-1][4]


def region(instance, x, y):
    instance = instance.replace("\\", "")
    for m in macros:
        if instance == m[0]:
            return "queue macros" if m[1].startswith("fakeregfile") else "banks"
    if y < bank_y0:
        return "south strip"
    if y > bank_y1:
        return "north strip"
    if x < west_edge:
        return "west column"
    if x > east_edge:
        return "east column"
    for i, (x0, x1) in enumerate(channels):
        if x0 - 1.5 <= x <= x1 + 1.5:
            return "bank channel %d" % i
    return "between pairs"


worst = {}
instances = {}
with open(args.voltage) as f:
    for row in csv.DictReader(f):
        v = float(row["Voltage"])
        drop = args.supply - v if args.net == "VDD" else v
        x = float(row["X location"])
        y = float(row["Y location"])
        name = row["Instance"]
        key = region(name, x, y)
        if key not in worst or drop > worst[key][0]:
            worst[key] = (drop, name, x, y)
        if name not in instances or drop > instances[name][0]:
            instances[name] = (drop, x, y)

print("%s worst drop by region (mV, %% of %.2f V)" % (args.net, args.supply))
for key, (drop, name, x, y) in sorted(worst.items(), key=lambda item: -item[1][0]):
    print("  %-16s %6.1f %5.2f%%  %s (%.1f, %.1f)" % (key, 1e3 * drop, 100 * drop / args.supply, name, x, y))
print("worst instances")
for name, (drop, x, y) in sorted(instances.items(), key=lambda item: -item[1][0])[:args.top]:
    print("  %6.1f mV  %s (%.1f, %.1f)" % (1e3 * drop, name, x, y))
