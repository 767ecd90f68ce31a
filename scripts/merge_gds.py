# Streams a routed DEF to GDS with the layouts of its cells, in KLayout:
#   klayout -zz -r scripts/merge_gds.py -rd top=NAME -rd design=FILE -rd out=FILE -rd tech=LYT
#       -rd lefs="LEF ..." -rd gds="GDS ..." [-rd black_boxes="CELL ..."]
# Cells named in black_boxes have no layout of their own and stay empty; every other
# cell must come from one of the GDS files.
import os
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The reader looks for relative LEF paths beside the DEF, and a macro that it can't find
# becomes an empty cell of no size, which a mirrored placement then puts a width off.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge_gds: {design} has no cell {top}")

# every placed cell must have its LEF's size, or its place in the GDS is not the DEF's
# every placed cell must have its LEF macro, or the reader makes it one of no size
macros = set()
for path in options.lefdef_config.lef_files:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
placed = {layout.cell(instance.cell_index).name for instance in top_cell.each_inst()}
no_macro = sorted(name for name in placed - macros if not name.startswith("VIA"))
if no_macro:
    print("merge_gds: no LEF macro, so their placements can't be drawn: " + " ".join(no_macro))
    sys.exit(1)

# The DEF reader draws each cell from its LEF; those drawings give way to the real layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for file in gds.split():
    layout.read(file)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

expected_empty = set(globals().get("black_boxes", "").split())
missing = []
for cell in merged.each_cell():
    if cell.is_empty() and cell.name not in expected_empty:
        missing.append(cell.name)
    elif cell.name != top and cell.parent_cells() == 0:
        missing.append(f"{cell.name} (placed nowhere)")
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
print(f"merge_gds: {merged.cells()} cells; black boxes left empty: {' '.join(empty) or 'none'}")
if missing:
    sys.exit("merge_gds: cells without a layout: " + " ".join(sorted(missing)))

# no timestamps, so that the same layout always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(out, save)
print(f"merge_gds: wrote {out}")
