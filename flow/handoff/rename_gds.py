"""GDS of the routed layout under the macro's own name.

    $PYTHON_EXE flow/handoff/rename_gds.py SOURCE OUTPUT MACRO

The top cell becomes MACRO, and every other cell that is neither a kit cell
nor an SRAM abstract (the vias that the DEF defines) takes MACRO_ in front of
its name, so that a chip can merge this GDS with another grade's.
"""
import sys

import klayout.db as db

from gds_cells import is_sram, kit_cells

source, output, macro = sys.argv[1:4]

layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{source} has the top cells {[cell.name for cell in tops]}, not one")
top = tops[0].cell_index()
kit = kit_cells()

renamed = {}
for cell in layout.each_cell():
    if cell.cell_index() == top:
        renamed[cell.name] = macro
    elif cell.name not in kit and not is_sram(cell.name):
        renamed[cell.name] = f"{macro}_{cell.name}"
names = [renamed.get(cell.name, cell.name) for cell in layout.each_cell()]
if len(set(names)) != len(names):
    sys.exit("renaming would give two cells the same name")
for cell in layout.each_cell():
    if cell.name in renamed:
        cell.name = renamed[cell.name]

# No timestamps, so that the same layout gives the same digest
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_libname = macro
options.gds2_write_timestamps = False
options.write_context_info = False
layout.write(output, options)

print(f"{source}: {len(renamed)} of {layout.cells()} cells renamed, top {macro}")
for old in sorted(renamed):
    print(f"  {old} -> {renamed[old]}")
