#!/usr/bin/env python3
import argparse
import collections
import re
import sys

LIMIT_PCT = 35.0
MACROS = ("fakeram7_2048x39", "fakeregfile_128x64")
PHYSICAL = re.compile(r"^(TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx\w+)_ASAP7_75t_(R|L|SL)$")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def instances(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"netlist: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\w+)", text)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules; the count needs one flat top")
    cells = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cells.append(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = instances(args.netlist)
    if not cells:
        fail(f"no instance found in {args.netlist}")

    by_kind = collections.Counter()
    unknown = set()
    for cell in cells:
        if cell in MACROS:
            by_kind["macro"] += 1
        elif PHYSICAL.match(cell):
            by_kind["physical"] += 1
        elif KIT_CELL.match(cell):
            by_kind[KIT_CELL.match(cell).group(1)] += 1
        else:
            unknown.add(cell)
    if unknown:
        fail(f"cells of no kit threshold voltage: {sorted(unknown)[:10]}")

    # taps, fill and decaps carry no logic and are left out of the share
    counted = by_kind["R"] + by_kind["L"] + by_kind["SL"] + by_kind["macro"]
    share = 100.0 * by_kind["SL"] / counted
    lines = [
        f"netlist {args.netlist}",
        f"instances counted: {counted} (RVT {by_kind['R']}, LVT {by_kind['L']}, SLVT {by_kind['SL']}, "
        f"macros {by_kind['macro']}); taps, fill and decaps left out: {by_kind['physical']}",
        f"SLVT share {share:.2f}% against a limit of {LIMIT_PCT:.0f}%",
    ]
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    lines.append(f"{verdict}: SLVT share {share:.2f}%")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
