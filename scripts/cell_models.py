#!/usr/bin/env python3
"""Simulation models of the kit's cells in all three threshold flavours, written outside the checkout."""

import os
import sys
from pathlib import Path

# The kit ships models of its RVT cells only. The LVT and SLVT cells have the same function,
# so their models are the RVT text under the flavour's module names. The UDPs sit behind
# `ifdef guards, so the copies define them once.
FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
         "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
         "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]


def main():
    if len(sys.argv) != 2:
        print("usage: cell_models.py OUTPUT.v")
        return 2
    if "PLATFORM_DIR" not in os.environ:
        print("cell_models FAIL: PLATFORM_DIR is not set")
        return 1
    folder = Path(os.environ["PLATFORM_DIR"]) / "verilog" / "stdcell"
    missing = [name for name in FILES if not (folder / name).exists()]
    if missing:
        print(f"cell_models FAIL: {folder} has no {', '.join(missing)}")
        return 1
    text = "".join((folder / name).read_text(errors="replace") + "\n" for name in FILES)
    flavours = [text] + [text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") for flavour in ("L", "SL")]
    Path(sys.argv[1]).parent.mkdir(parents=True, exist_ok=True)
    Path(sys.argv[1]).write_text("".join(flavours))
    return 0


if __name__ == "__main__":
    sys.exit(main())
