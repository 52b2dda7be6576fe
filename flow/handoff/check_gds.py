"""Read-back of the GDS copy.

    $PYTHON_EXE flow/handoff/check_gds.py COPY SOURCE DEF
"""
import hashlib
import re
import sys

import klayout.db as db

copy, source, def_path = sys.argv[1:4]
failed = []


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.file_digest(stream, "sha256").hexdigest()


if digest(copy) != digest(source):
    failed.append(f"{copy} differs from {source}")

with open(def_path) as stream:
    for line in stream:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
        if found:
            units = int(found[1])
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if found:
            die = [int(value) / units for value in found.groups()]
            break
    else:
        sys.exit(f"no DIEAREA in {def_path}")

layout = db.Layout()
layout.read(copy)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["xpc"]:
    failed.append(f"top cells {tops}, not xpc alone")
box = layout.cell("xpc").dbbox() if "xpc" in tops else db.DBox()
if [round(value, 3) for value in (box.left, box.bottom, box.right, box.top)] != die:
    failed.append(f"outline {box}, the DEF's die is {die}")

placed = {}
for instance in layout.cell("xpc").each_inst() if "xpc" in tops else []:
    name = instance.cell.name
    if name.startswith(("fakeram", "fakeregfile")):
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
