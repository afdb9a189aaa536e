#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_models.py
# Kit cell models for every threshold of the netlists
# -----------------------------------------------------------------------------
"""Write one Verilog file of cell models for gate-level simulation.

The kit ships its models for the RVT cells only. Every module is written
once for each threshold suffix (the functions are the same), and every
primitive once, since each model file of the kit repeats them."""

import argparse
import glob
import os
import re

SUFFIXES = ("R", "L", "SL")
MODEL_FILES = ("asap7sc7p5t_*_RVT_*.v", "empty.v")


def blocks(text, kind):
    pattern = re.compile(r"^\s*%s\s+(\w+)\b.*?^\s*end%s\b" % (kind, kind), flags=re.M | re.S)
    return [(found.group(1), found.group(0).strip()) for found in pattern.finditer(text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model_dir")
    parser.add_argument("output")
    args = parser.parse_args()

    files = []
    for pattern in MODEL_FILES:
        files += sorted(glob.glob(os.path.join(args.model_dir, pattern)))
    if not files:
        raise SystemExit(f"cell_models: no models in {args.model_dir}")

    primitives = {}
    modules = {}
    for path in files:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for name, body in blocks(text, "primitive"):
            primitives.setdefault(name, body)
        for name, body in blocks(text, "module"):
            modules.setdefault(name, body)

    with open(args.output, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for body in primitives.values():
            out.write(body + "\n\n")
        for suffix in SUFFIXES:
            for body in modules.values():
                renamed = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + suffix, body)
                out.write("`celldefine\n" + renamed + "\n`endcelldefine\n\n")
    print(f"cell_models: {len(modules)} cells x {len(SUFFIXES)} thresholds, "
          f"{len(primitives)} primitives")


if __name__ == "__main__":
    main()
