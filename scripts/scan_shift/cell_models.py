#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py
# Run-time cell models for every threshold flavour
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

FLAVOURS = ("L", "R", "SL")
SOURCE_SUFFIX = "_ASAP7_75t_R"

# Cells without a signal pin, which the kit's model files leave out
PHYSICAL_CELLS = (
    "TAPCELL_ASAP7_75t_{}",
    "TAPCELL_WITH_FILLER_ASAP7_75t_{}",
    "FILLER_ASAP7_75t_{}",
    "FILLERxp5_ASAP7_75t_{}",
    "DECAPx1_ASAP7_75t_{}",
    "DECAPx2_ASAP7_75t_{}",
    "DECAPx4_ASAP7_75t_{}",
    "DECAPx6_ASAP7_75t_{}",
    "DECAPx10_ASAP7_75t_{}",
)


def main():
    parser = argparse.ArgumentParser(description="Write cell models of the L, R and SL flavours.")
    parser.add_argument("--source", required=True, help="folder of the kit's RVT models")
    parser.add_argument("--out", required=True, help="folder for the renamed copies")
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.source, "asap7sc7p5t_*_RVT_*.v")))
    if len(sources) < 5:
        sys.exit(f"cell_models: expected five RVT model files in {args.source}, found {len(sources)}")

    os.makedirs(args.out, exist_ok=True)
    suffix = re.compile(re.escape(SOURCE_SUFFIX) + r"\b")

    # One file a flavour. The primitives are guarded by ifdef in the kit's
    # files, so the second and third copies define none again.
    for flavour in FLAVOURS:
        modules = 0
        path = os.path.join(args.out, f"cells_{flavour}.v")
        with open(path, "w") as out:
            for source in sources:
                with open(source) as handle:
                    text = handle.read()
                modules += len(re.findall(r"^module ", text, re.M))
                out.write(suffix.sub(f"_ASAP7_75t_{flavour}", text))
                out.write("\n")
            for cell in PHYSICAL_CELLS:
                out.write(f"module {cell.format(flavour)};\nendmodule\n")
        print(f"cell_models: {path}: {modules} cells")


if __name__ == "__main__":
    main()
