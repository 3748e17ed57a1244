#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

SUFFIXES = ("R", "L", "SL")

# cells with no logic, which the layout adds and the kit gives no model for
PHYSICAL = ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2",
            "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of the kit's RVT models")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    files = sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not files:
        sys.exit(f"sim_cells: no RVT models in {args.models}")

    # The kit has models for RVT only, and each of its files declares the same primitives again,
    # so every primitive is written once and every module once for each threshold voltage.
    primitives = {}
    modules = {}
    block = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)
    for path in files:
        text = open(path).read()
        found = 0
        for match in block.finditer(text):
            kind, name = match.group(1), match.group(2)
            found += 1
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name.endswith("_ASAP7_75t_R"):
                modules.setdefault(name, match.group(0))
        if found == 0:
            sys.exit(f"sim_cells: nothing read from {path}")

    with open(args.output, "w") as out:
        out.write("// written by scripts/sim_cells.py from the kit's RVT models\n")
        out.write("`timescale 1ns/10ps\n`celldefine\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for name, text in sorted(modules.items()):
            for suffix in SUFFIXES:
                renamed = re.sub(r"\b" + re.escape(name) + r"\b", name[:-1] + suffix, text)
                out.write(renamed + "\n\n")
        for name in PHYSICAL:
            for suffix in SUFFIXES:
                out.write(f"module {name}_ASAP7_75t_{suffix} ();\nendmodule\n\n")
        out.write("`endcelldefine\n")
    print(f"sim_cells: {len(modules)} cells x {len(SUFFIXES)} threshold voltages, "
          f"{len(primitives)} primitives, from {len(files)} files")


if __name__ == "__main__":
    main()
