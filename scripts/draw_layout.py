# Remakes runs/place_lanes1.png: DB=build/flow/3_place_repair.odb openroad -python -no_init -exit scripts/draw_layout.py
#
# OpenROAD's own image export fails on this machine, so the picture is drawn
# from the database with KLayout's rendering: die, core with the cell density,
# macros labelled by role, and the pins on each edge.

import os
import re

import klayout.db as kdb
import klayout.lay as lay
import odb

database_path = os.environ.get("DB", "build/flow/3_place_repair.odb")
image_path = os.environ.get("PNG", "runs/place_lanes1.png")
image_width, image_height = 1200, 400

db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
um = float(block.getDbUnitsPerMicron())


def box_um(box):
    return kdb.DBox(box.xMin() / um, box.yMin() / um, box.xMax() / um, box.yMax() / um)


layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("xpc")
layers = {}
for name, number in [("core", 1), ("density1", 2), ("density2", 3), ("density3", 4),
                     ("macro", 5), ("pin", 6), ("label", 7), ("die", 8)]:
    layers[name] = layout.layer(number, 0)


def add(layer, shape):
    top.shapes(layers[layer]).insert(shape)


# Die and core
die = box_um(block.getDieArea())
core = box_um(block.getCoreArea())
frame = 0.4
add("die", kdb.DBox(die.left - frame, die.bottom - frame, die.right + frame, die.bottom))
add("die", kdb.DBox(die.left - frame, die.top, die.right + frame, die.top + frame))
add("die", kdb.DBox(die.left - frame, die.bottom, die.left, die.top))
add("die", kdb.DBox(die.right, die.bottom, die.right + frame, die.top))
add("core", core)

# Cell density in bins of 3 um, three shades
bin_size = 3.0
columns = int(core.width() / bin_size) + 1
rows = int(core.height() / bin_size) + 1
area = [[0.0] * columns for _ in range(rows)]
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    box = box_um(inst.getBBox())
    column = min(columns - 1, max(0, int((box.center().x - core.left) / bin_size)))
    row = min(rows - 1, max(0, int((box.center().y - core.bottom) / bin_size)))
    area[row][column] += box.width() * box.height()
for row in range(rows):
    for column in range(columns):
        density = area[row][column] / (bin_size * bin_size)
        if density < 0.2:
            continue
        shade = "density1" if density < 0.45 else "density2" if density < 0.7 else "density3"
        x = core.left + column * bin_size
        y = core.bottom + row * bin_size
        add(shade, kdb.DBox(x, y, min(x + bin_size, core.right), min(y + bin_size, core.top)))

# Macros by role
roles = [
    (r"^u_input", "input buffer"),
    (r"^u_output", "reorder buffer"),
    (r"^u_engine", "delay line"),
    (r"^u_banks/g_bank\[(\d)\]", "spectrum bank {}"),
    (r"^u_lms/g_bank\[(\d)\]", "coefficient bank {}"),
    (r"^u_rotator", "phasor table"),
]


def role_of(name):
    name = name.replace("\\", "")
    for pattern, role in roles:
        match = re.match(pattern, name)
        if match:
            return role.format(*match.groups())
    return name


generator = kdb.TextGenerator.default_generator()


def text_region(lines):
    # Lines of text centred on each other, at the generator's own size
    region = kdb.Region()
    pitch = 1.1
    for index, line in enumerate(lines):
        line_region = generator.text(line, layout.dbu, 1.0)
        width = line_region.bbox().width()
        shift = kdb.ICplxTrans(1.0, 0, False, -width // 2, int(-index * pitch / layout.dbu))
        region += line_region.transformed(shift)
    return region


def fitted_label(words, box, fill=0.8):
    # Largest text that fits in the box: upright or turned, on one line or two
    splits = [[" ".join(words)]]
    splits += [[" ".join(words[:cut]), " ".join(words[cut:])] for cut in range(1, len(words))]
    best = None
    for lines in splits:
        for angle in (0, 90):
            region = text_region(lines)
            if angle:
                region = region.transformed(kdb.ICplxTrans(1.0, 90, False, 0, 0))
            bbox = region.bbox()
            scale = min(fill * box.width() / (bbox.width() * layout.dbu),
                        fill * box.height() / (bbox.height() * layout.dbu), 6.0)
            if best is None or scale > best[0]:
                best = (scale, region)
    scale, region = best
    region = region.transformed(kdb.ICplxTrans(scale))
    center = region.bbox().center()
    target = box.center()
    return region.moved(int(target.x / layout.dbu) - center.x, int(target.y / layout.dbu) - center.y)


for inst in macros:
    box = box_um(inst.getBBox())
    add("macro", box)
    top.shapes(layers["label"]).insert(fitted_label(role_of(inst.getName()).split(" "), box))

# Signal pins, drawn larger than life, and a label for each group on its edge
pin_length, pin_width = 2.0, 0.6
pin_roles = {"smp": "samples", "dac": "DAC", "lpb": "loopback", "axi": "AXI", "aclk": "AXI",
             "aresetn": "AXI", "scan": "scan", "clk": "clk, rst_n", "rst": "clk, rst_n"}
groups = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            box = box_um(shape)
            center = box.center()
            if abs(center.x - die.left) < 0.5:
                edge = "west"
                mark = kdb.DBox(die.left, center.y - pin_width / 2, die.left + pin_length, center.y + pin_width / 2)
            elif abs(center.x - die.right) < 0.5:
                edge = "east"
                mark = kdb.DBox(die.right - pin_length, center.y - pin_width / 2, die.right, center.y + pin_width / 2)
            elif abs(center.y - die.top) < 0.5:
                edge = "north"
                mark = kdb.DBox(center.x - pin_width / 2, die.top - pin_length, center.x + pin_width / 2, die.top)
            else:
                edge = "south"
                mark = kdb.DBox(center.x - pin_width / 2, die.bottom, center.x + pin_width / 2, die.bottom + pin_length)
            add("pin", mark)
            prefix = re.split(r"[_\[]", bterm.getName())[0]
            role = pin_roles.get(prefix, prefix)
            groups.setdefault((edge, role), []).append(center)

label_height = 3.2
for (edge, role), points in groups.items():
    region = generator.text(role, layout.dbu, label_height / 0.8)
    if edge in ("west", "east"):
        region = region.transformed(kdb.ICplxTrans(1.0, 90, False, 0, 0))
        y = sum(point.y for point in points) / len(points)
        x = die.left - 2.5 if edge == "west" else die.right + 2.5
    else:
        x = sum(point.x for point in points) / len(points)
        y = die.top + 2.5 if edge == "north" else die.bottom - 2.5
    center = region.bbox().center()
    region.move(int(x / layout.dbu) - center.x, int(y / layout.dbu) - center.y)
    top.shapes(layers["label"]).insert(region)

# Density legend below the south-east corner
legend_x = die.right - 120.0
legend_y = die.bottom - 9.0
for text, layer in [("CELL AREA PER 3 UM BIN:", None), ("BELOW 45%", "density1"),
                    ("45 TO 70%", "density2"), ("ABOVE 70%", "density3")]:
    if layer:
        add(layer, kdb.DBox(legend_x, legend_y - 1.5, legend_x + 3.0, legend_y + 1.5))
        legend_x += 4.0
    region = generator.text(text, layout.dbu, 2.4 / 0.8)
    region.move(int(legend_x / layout.dbu), int((legend_y - 1.2) / layout.dbu))
    top.shapes(layers["label"]).insert(region)
    legend_x += region.bbox().width() * layout.dbu + 5.0

# Rendering
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
styles = [
    ("core", 0xe8e8e8, 0xe8e8e8),
    ("density1", 0xc6dbef, 0xc6dbef),
    ("density2", 0x6baed6, 0x6baed6),
    ("density3", 0x2171b5, 0x2171b5),
    ("macro", 0xf4c27a, 0x8c5a16),
    ("pin", 0xd62728, 0xd62728),
    ("label", 0x202020, 0x202020),
    ("die", 0x000000, 0x000000),
]
for name, fill, frame_color in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame_color
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)

margin_x = (die.width() + 16.0) * 0.5
margin_y = margin_x * image_height / image_width
center = die.center()
view.max_hier()
view.zoom_box(kdb.DBox(center.x - margin_x, center.y - margin_y, center.x + margin_x, center.y + margin_y))
view.save_image_with_options(image_path, image_width, image_height, 1, 2, 0,
                             kdb.DBox(center.x - margin_x, center.y - margin_y,
                                      center.x + margin_x, center.y + margin_y), False)
print(f"wrote {image_path}: {len(macros)} macros, {len(block.getBTerms())} ports")
