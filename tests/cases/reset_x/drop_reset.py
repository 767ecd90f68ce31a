#!/usr/bin/env python3
"""A copy of the RTL in which the answer's hit register is left out of the clk reset."""

import shutil
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: drop_reset.py RTL_FOLDER OUTPUT_FOLDER")
source, copy = Path(sys.argv[1]), Path(sys.argv[2])
if copy.exists():
    shutil.rmtree(copy)
shutil.copytree(source, copy)

# dmd_rsp_hit then holds its power-up X until the first cycle after the reset ends
module = copy / "dmd_spine.v"
lines = module.read_text().splitlines(keepends=True)
reset_line = "      answer_hit_reg <= 1'b0;\n"
if lines.count(reset_line) != 1:
    sys.exit(f"drop_reset: {module} has {lines.count(reset_line)} lines '{reset_line.strip()}', expected 1")
lines.remove(reset_line)
module.write_text("".join(lines))
print(f"{module}: the reset of answer_hit_reg removed")
