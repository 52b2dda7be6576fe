"""Read-back of the hand-off GDS.

    $PYTHON_EXE flow/handoff/check_gds.py COPY SOURCE DEF MACRO

If MACRO is the layout's own top, the copy must be the final GDS byte for
byte. Otherwise it must hold the same cells under the names of
rename_gds.py, each with the same shapes and instances.
"""
import hashlib
import re
import sys

import klayout.db as db

from gds_cells import differences, is_sram, kit_cells

copy, source, def_path, macro = sys.argv[1:5]
failed = []
design = None


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.file_digest(stream, "sha256").hexdigest()


with open(def_path) as stream:
    for line in stream:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
        if found:
            units = int(found[1])
        found = re.match(r"DESIGN (\S+) ;", line)
        if found:
            design = found[1]
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if found:
            die = [int(value) / units for value in found.groups()]
            break
    else:
        sys.exit(f"no DIEAREA in {def_path}")
if design is None:
    sys.exit(f"no DESIGN in {def_path}")

layout = db.Layout()
layout.read(copy)
tops = [cell.name for cell in layout.top_cells()]

if macro == design:
    if digest(copy) != digest(source):
        failed.append(f"{copy} differs from {source}")
else:
    # Same cells under the macro's names
    original = db.Layout()
    original.read(source)
    kit = kit_cells()
    original_tops = [cell.name for cell in original.top_cells()]
    if original_tops != [design]:
        sys.exit(f"{source} has the top cells {original_tops}, not {design} alone")

    def renamed(name):
        if name == design:
            return macro
        return name if name in kit or is_sram(name) else f"{macro}_{name}"

    expected = {renamed(cell.name): cell for cell in original.each_cell()}
    names = {cell.name for cell in layout.each_cell()}
    for name in sorted(set(expected) - names):
        failed.append(f"cell {name} is missing")
    for name in sorted(names - set(expected)):
        failed.append(f"cell {name} is not in {source} under any name")
    for name in sorted(names):
        if name not in kit and not is_sram(name) and name != macro and not name.startswith(macro + "_"):
            failed.append(f"cell {name} is the design's own and does not carry the name {macro}")
    for name in sorted(names & set(expected)):
        for text in differences(original, expected[name], layout, layout.cell(name), renamed):
            failed.append(f"cell {name}: {text}")
    print(f"gds: {len(expected)} cells compared with {source}, "
          f"{sum(1 for name in names if name.startswith(macro + '_'))} renamed besides the top")

if tops != [macro]:
    failed.append(f"top cells {tops}, not {macro} alone")
box = layout.cell(macro).dbbox() if macro in tops else db.DBox()
if [round(value, 3) for value in (box.left, box.bottom, box.right, box.top)] != die:
    failed.append(f"outline {box}, the DEF's die is {die}")

placed = {}
for instance in layout.cell(macro).each_inst() if macro in tops else []:
    name = instance.cell.name
    if is_sram(name):
        placed[name] = placed.get(name, 0) + instance.size()
if not placed:
    failed.append("no SRAM or register-file macro placed")
for name, count in sorted(placed.items()):
    state = "empty cell" if layout.cell(name).bbox().empty() else "has shapes"
    print(f"{name}: {count} placed, {state}")

print(f"gds: top {tops}, outline {box}, {layout.cells()} cells")
for text in failed:
    print(f"FAIL: {text}")
print("check_gds: " + ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
