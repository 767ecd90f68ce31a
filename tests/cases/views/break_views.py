#!/usr/bin/env python3
"""Broken copies of the top's hand-off views, one fault in each case folder."""

import re
import shutil
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: break_views.py VIEWS_FOLDER OUTPUT_FOLDER")
views = Path(sys.argv[1])
out = Path(sys.argv[2])
level = "jujube_src"


def case(name):
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    return folder


# abstract: the first notch pin's own shape moved 0.096 um east, two M5 tracks
text = (views / f"{level}.lef").read_text()
pin = re.search(r"  PIN (ret0_valid)\n.*?RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text, re.S)
x0, y0, x1, y1 = (float(value) for value in pin.groups()[1:])
moved = f"RECT  {x0 + 0.096:.3f} {y0:.3f} {x1 + 0.096:.3f} {y1:.3f} ;"
text = text[:pin.start(2) - len("RECT  ")] + moved + text[pin.end(5) + len(" ;"):]
(case("pin_moved") / f"{level}.lef").write_text(text)
print(f"pin_moved: {pin.group(1)} from x {x0:.3f} to {x0 + 0.096:.3f}")

# abstract: the outline's OVERLAP obstruction first in the macro, where the reader stops
text = (views / f"{level}.lef").read_text()
overlap = re.search(r"    LAYER OVERLAP ;\n(?:     RECT .*\n)+", text)
body = text[:overlap.start()] + text[overlap.end():]
body = body.replace("  OBS\n", "  OBS\n" + overlap.group(0), 1)
(case("overlap_first") / f"{level}.lef").write_text(body)
print("overlap_first: the OVERLAP obstruction stands first in OBS")

# timing view: the FF file is a copy of the SS one
shutil.copy(views / f"{level}_SS.lib", case("ff_is_ss") / f"{level}_FF.lib")
print(f"ff_is_ss: {level}_FF.lib is {level}_SS.lib")

# netlist: the first AND2x2 made an OR2x2
text = (views / f"{level}.v").read_text()
cell = re.search(r"\n(\s*)AND2x2_ASAP7_75t_(\w+)\s+(\S+)", text)
start = cell.start() + 1 + len(cell.group(1))
text = text[:start] + "OR2x2" + text[start + len("AND2x2"):]
(case("cell_changed") / f"{level}.v").write_text(text)
print(f"cell_changed: {cell.group(3)} AND2x2_ASAP7_75t_{cell.group(2)} made OR2x2_ASAP7_75t_{cell.group(2)}")

# hand-off constraints: a port that no longer matches, and a shorter clock period
text = (views / f"{level}_func_SS.sdc").read_text()
port = re.search(r"get_ports \{(mesh0_\w+)\[0\]\}", text)
(case("sdc_unmatched") / f"{level}_func_SS.sdc").write_text(text.replace(port.group(0), f"get_ports {{{port.group(1)}x[0]}}", 1))
print(f"sdc_unmatched: {port.group(1)}[0] named {port.group(1)}x[0] once")
faster, count = re.subn(r"(create_clock -name clk -period )952\.0000", r"\g<1>940.0000", text)
if count != 1:
    sys.exit("no clk period of 952 ps in the hand-off constraints")
(case("sdc_period") / f"{level}_func_SS.sdc").write_text(faster)
print("sdc_period: clk at 940 ps in place of 952")

# hand-off constraints of another corner: the SS file, to be read at TT
shutil.copy(views / f"{level}_func_SS.sdc", case("sdc_corner") / f"{level}_func_TT.sdc")
print(f"sdc_corner: {level}_func_TT.sdc is {level}_func_SS.sdc")
