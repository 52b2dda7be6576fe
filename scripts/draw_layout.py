# Layout picture of a database; signal wires are binned per layer on a grid of 2 x 2 pixels and blended in as a heat map.
#
# DB=build/run2/build/flow/6_final.odb PNG=runs/final_route2.png openroad -python -no_init -exit scripts/draw_layout.py
# DB=build/flow/3_place_repair.odb PNG=runs/place_lanes1.png openroad -python -no_init -exit scripts/draw_layout.py
#
# OpenROAD's own image export fails on this machine, so KLayout renders the die,
# the core, the macros labelled by role, the pins and the power straps, and the
# wire heat map is blended in between with numpy because KLayout has no layer
# transparency. A placed database has no wires and shows the cell density.

import os
import re

import klayout.db as kdb
import klayout.lay as lay
import numpy as np
import odb

database_path = os.environ.get("DB", "build/flow/3_place_repair.odb")
image_path = os.environ.get("PNG", "runs/place_lanes1.png")
image_width, image_height = 1200, 400
if not os.path.isfile(database_path):
    raise SystemExit(f"{database_path}: no such database")

db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
tech = db.getTech()
um = float(block.getDbUnitsPerMicron())


def box_um(box):
    return kdb.DBox(box.xMin() / um, box.yMin() / um, box.xMax() / um, box.yMax() / um)


# Signal wires
wire_layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
segments = {name: [] for name in wire_layers}
path_iterator = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    path_iterator.begin(net.getWire())
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            name = shape.getTechLayer().getName()
            if name in segments:
                segments[name].append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
routed = any(segments.values())

# Power straps on the upper layers, for a routed database only. The followpin
# rails on M1 and M2 are left out because at this scale they fill the core solid.
power_layers = ["M6", "M7", "M8", "M9"]
straps = {name: [] for name in power_layers}
for net in block.getNets():
    if not routed or net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia() or wire.getWireShapeType() == "FOLLOWPIN":
                continue
            name = wire.getTechLayer().getName()
            if name in straps:
                straps[name].append(box_um(wire))

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("xpc")
layer_names = ["core", "density1", "density2", "density3", "macro", "pin", "die", "outline", "halo", "label"]
layer_names += [f"wire {name}" for name in wire_layers] + [f"power {name}" for name in power_layers]
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(layer_names)}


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

# Cell density in bins of 3 um, three shades, for a placed database only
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
        if routed or density < 0.2:
            continue
        shade = "density1" if density < 0.45 else "density2" if density < 0.7 else "density3"
        x = core.left + column * bin_size
        y = core.bottom + row * bin_size
        add(shade, kdb.DBox(x, y, min(x + bin_size, core.right), min(y + bin_size, core.top)))

# Power straps
for name, boxes in straps.items():
    for box in boxes:
        add(f"power {name}", box)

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
    add("outline", box)
    label = fitted_label(role_of(inst.getName()).split(" "), box)
    top.shapes(layers["halo"]).insert(label)
    top.shapes(layers["label"]).insert(label)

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

# Colours, as fill and frame
wire_colors = {"M2": 0x1f5fd6, "M3": 0xd62728, "M4": 0x2ca02c, "M5": 0x9467bd, "M6": 0x00a6b8, "M7": 0xe377c2}
power_colors = {"M6": 0x6b6b6b, "M7": 0x8c564b, "M8": 0x2a2a8a, "M9": 0x111111}
wire_opacity = 0.6
macro_opacity = 0.6 if routed else 1.0
power_opacity = 0.5
styles = {
    "core": (0xe8e8e8, 0xe8e8e8),
    "density1": (0xc6dbef, 0xc6dbef),
    "density2": (0x6baed6, 0x6baed6),
    "density3": (0x2171b5, 0x2171b5),
    "macro": (0xf4c27a, 0xf4c27a),
    "pin": (0xd62728, 0xd62728),
    "die": (0x000000, 0x000000),
    "outline": (None, 0x8c5a16),
    "halo": (0xf4c27a, 0xf4c27a),
    "label": (0x202020, 0x202020),
}
line_widths = {"outline": 2, "halo": 5}


def faded(color, opacity):
    channels = [(color >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(255 - opacity * (255 - channel)) for channel in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


for name in wire_layers:
    styles[f"wire {name}"] = (faded(wire_colors[name], wire_opacity),) * 2
for name in power_layers:
    styles[f"power {name}"] = (power_colors[name],) * 2

# Legend below the south-east corner
if routed:
    legend = [("SIGNAL WIRES:", None)] + [(name, f"wire {name}") for name in wire_layers]
    legend += [("POWER:", None)] + [(name, f"power {name}") for name in power_layers]
else:
    legend = [("CELL AREA PER 3 UM BIN:", None), ("BELOW 45%", "density1"),
              ("45 TO 70%", "density2"), ("ABOVE 70%", "density3")]
legend_shapes = []
legend_x = 0.0
legend_y = die.bottom - 9.0
for text, layer in legend:
    if layer:
        legend_shapes.append((layer, kdb.DBox(legend_x, legend_y - 1.5, legend_x + 3.0, legend_y + 1.5)))
        legend_x += 4.0
    region = generator.text(text, layout.dbu, 2.4 / 0.8)
    region.move(int(legend_x / layout.dbu), int((legend_y - 1.2) / layout.dbu))
    legend_shapes.append(("label", region))
    legend_x += region.bbox().width() * layout.dbu + 5.0
shift = die.right - (legend_x - 5.0)
for layer, shape in legend_shapes:
    if isinstance(shape, kdb.Region):
        top.shapes(layers[layer]).insert(shape.moved(int(shift / layout.dbu), 0))
    else:
        add(layer, shape.moved(shift, 0))

# Rendering
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()

margin_x = (die.width() + 16.0) * 0.5
margin_y = margin_x * image_height / image_width
center = die.center()
target = kdb.DBox(center.x - margin_x, center.y - margin_y, center.x + margin_x, center.y + margin_y)
view.zoom_box(target)


def render(names):
    view.clear_layers()
    for name in names:
        fill, frame_color = styles[name]
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[name]).layer}/0@1"
        node.frame_color = frame_color
        if fill is None:
            node.dither_pattern = 1
        else:
            node.fill_color = fill
            node.dither_pattern = 0
        node.width = line_widths.get(name, 1)
        view.insert_layer(view.end_layers(), node)
    pixels = view.get_pixels_with_options(image_width, image_height, 1, 2, 0, target)
    values = np.array([pixels.pixel(x, y) for y in range(image_height) for x in range(image_width)],
                      dtype=np.uint32).reshape(image_height, image_width)
    return np.stack([(values >> 16) & 0xff, (values >> 8) & 0xff, values & 0xff], axis=-1).astype(float)


# Wire heat map, lower layers first. Each bin of 2 x 2 pixels gets the wire
# area it holds over its own area, scaled by pitch over width to the fraction
# of the tracks in use, and averaged with its neighbours to keep single wires
# from turning into noise. Half the tracks in use is full colour.
pixel = 2.0 * margin_x / image_width
cell = 2
bin_columns, bin_rows = image_width // cell, image_height // cell
step = pixel / 4.0


def smoothed(values, size=3):
    padded = np.pad(values, size // 2, mode="edge")
    total = np.zeros_like(values)
    for dy in range(size):
        for dx in range(size):
            total += padded[dy:dy + values.shape[0], dx:dx + values.shape[1]]
    return total / (size * size)


names = ["core", "density1", "density2", "density3", "pin", "die"] + [f"wire {name}" for name in wire_layers]
previous = render(names)
image = previous.copy()
for name in wire_layers:
    if not segments[name]:
        continue
    boxes = np.array(segments[name], dtype=float) / um
    x0, y0, x1, y1 = boxes.T
    horizontal = (x1 - x0) >= (y1 - y0)
    along = np.where(horizontal, x1 - x0, y1 - y0)
    across = np.where(horizontal, y1 - y0, x1 - x0)
    count = np.maximum(1, np.ceil(along / step)).astype(int)
    owner = np.repeat(np.arange(len(boxes)), count)
    fraction = (np.arange(owner.size) - np.repeat(np.cumsum(count) - count, count) + 0.5) / count[owner]
    x = np.where(horizontal[owner], x0[owner] + fraction * (x1 - x0)[owner], (x0 + x1)[owner] / 2)
    y = np.where(horizontal[owner], (y0 + y1)[owner] / 2, y0[owner] + fraction * (y1 - y0)[owner])
    column = np.clip(((x - target.left) / (cell * pixel)).astype(int), 0, bin_columns - 1)
    row = np.clip(((target.top - y) / (cell * pixel)).astype(int), 0, bin_rows - 1)
    wire_area = np.bincount(row * bin_columns + column, weights=(along * across / count)[owner],
                            minlength=bin_columns * bin_rows).reshape(bin_rows, bin_columns)
    layer = tech.findLayer(name)
    tracks = smoothed(wire_area) / (cell * pixel) ** 2 * layer.getPitch() / layer.getWidth()
    alpha = wire_opacity * np.round(8.0 * np.clip(tracks / 0.5, 0.0, 1.0)) / 8.0
    alpha = np.repeat(np.repeat(alpha, cell, axis=0), cell, axis=1)[..., None]
    color = np.array([(wire_colors[name] >> shift) & 0xff for shift in (16, 8, 0)], dtype=float)
    image = image * (1.0 - alpha) + color * alpha

# Macros, power straps, then outlines and labels, each rendered on top of the
# previous pass. What a pass changes is blended over the heat map with its
# own opacity, so wires still show through macros and straps.
for added, opacity in ((["macro"], macro_opacity), ([f"power {name}" for name in power_layers], power_opacity),
                       (["outline", "halo", "label"], 1.0)):
    names += added
    current = render(names)
    changed = np.any(current != previous, axis=-1)
    image[changed] = (1.0 - opacity) * image[changed] + opacity * current[changed]
    previous = current

# Output
packed = np.round(image).astype(np.uint32)
packed = 0xff000000 | (packed[..., 0] << 16) | (packed[..., 1] << 8) | packed[..., 2]
output = lay.PixelBuffer(image_width, image_height)
for y in range(image_height):
    for x, value in enumerate(packed[y].tolist()):
        output.set_pixel(x, y, value)
output.write_png(image_path)
wire_count = sum(len(boxes) for boxes in segments.values())
strap_count = sum(len(boxes) for boxes in straps.values())
print(f"wrote {image_path}: {len(macros)} macros, {len(block.getBTerms())} ports, "
      f"{strap_count} power straps, {wire_count} wire segments")
