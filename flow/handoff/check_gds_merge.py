"""Structures that two hand-off GDS files share, as a chip merges them.

    $PYTHON_EXE flow/handoff/check_gds_merge.py FIRST SECOND

A name in both files must be a kit cell or an SRAM abstract, and must have
the same shapes and instances in both. Any other shared name would make the
merged library take one file's structure for both blocks.
"""
import sys

import klayout.db as db

from gds_cells import differences, is_sram, kit_cells

first_path, second_path = sys.argv[1:3]
first = db.Layout()
first.read(first_path)
second = db.Layout()
second.read(second_path)
kit = kit_cells()

shared = sorted({cell.name for cell in first.each_cell()} & {cell.name for cell in second.each_cell()})
failed = []
kinds = {"kit": 0, "SRAM": 0}
for name in shared:
    if name in kit:
        kinds["kit"] += 1
    elif is_sram(name):
        kinds["SRAM"] += 1
    else:
        failed.append(f"{name} is in both files and is neither a kit cell nor an SRAM abstract")
    for text in differences(first, first.cell(name), second, second.cell(name)):
        failed.append(f"{name} differs: {text}")

print(f"{first_path}: {first.cells()} cells, top {[cell.name for cell in first.top_cells()]}")
print(f"{second_path}: {second.cells()} cells, top {[cell.name for cell in second.top_cells()]}")
print(f"shared: {len(shared)} names, {kinds['kit']} kit cells, {kinds['SRAM']} SRAM abstracts")
for text in failed:
    print(f"FAIL: {text}")
print("check_gds_merge: " + ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
