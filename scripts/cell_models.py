#!/usr/bin/env python3
"""LVT and SLVT copies of the kit's RVT simulation models, for gate-level runs."""

import argparse
import re
import sys
from pathlib import Path

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

PRIMITIVE = re.compile(r"^\s*primitive\b.*?^\s*endprimitive\b[^\n]*\n", re.S | re.M)
MODULE_NAME = re.compile(r"\b(\w+)_ASAP7_75t_R\b")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, type=Path, help="the kit's verilog/stdcell folder")
    parser.add_argument("--out", required=True, type=Path, help="folder for the copies and the file list")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    listed = []
    for name in MODEL_FILES:
        source = args.kit / name
        if not source.is_file():
            sys.exit(f"cell_models: no model file {source}")
        listed.append(str(source.resolve()))
        # The primitives stay in the RVT file, which is compiled as well.
        text = PRIMITIVE.sub("", source.read_text())
        if not MODULE_NAME.search(text):
            sys.exit(f"cell_models: {source} has no RVT cell")
        for tag in ("L", "SL"):
            copy = args.out / name.replace("RVT", f"{tag}VT").replace("empty", f"empty_{tag}")
            copy.write_text(MODULE_NAME.sub(rf"\1_ASAP7_75t_{tag}", text))
            listed.append(str(copy.resolve()))

    (args.out / "cells.f").write_text("".join(f"{path}\n" for path in listed))


if __name__ == "__main__":
    main()
