"""Cell names and cell contents of the hand-off GDS files."""
import glob
import os
import sys

import klayout.db as db


def kit_cells():
    """Names of every cell in the platform's standard-cell GDS files."""
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "gds")
    paths = sorted(glob.glob(os.path.join(folder, "*.gds")))
    if not paths:
        sys.exit(f"no GDS of the kit in {folder}")
    names = set()
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        names.update(cell.name for cell in layout.each_cell())
    return names


def is_sram(name):
    return name.startswith(("fakeram", "fakeregfile"))


def instances(layout, cell, rename):
    found = []
    for instance in cell.each_inst():
        child = rename(layout.cell(instance.cell_index).name)
        array = (instance.a.to_s(), instance.b.to_s(), instance.na, instance.nb) if instance.is_regular_array() else ()
        found.append((child, instance.cplx_trans.to_s(), array))
    return sorted(found)


def differences(first, first_cell, second, second_cell, rename=lambda name: name):
    """What differs between two cells: own shapes by layer, texts and
    instances. Child cells are compared by name, after RENAME of the
    first layout's names."""
    found = []
    if first.dbu != second.dbu:
        return [f"database units {first.dbu} and {second.dbu}"]
    layers = {}
    for layout in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = True
    for layer, datatype in sorted(layers):
        shapes = []
        for layout, cell in ((first, first_cell), (second, second_cell)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                shapes.append((db.Region(), []))
            else:
                own = cell.shapes(index)
                texts = sorted(shape.text.to_s() for shape in own.each(db.Shapes.STexts))
                shapes.append((db.Region(own), texts))
        (first_region, first_texts), (second_region, second_texts) = shapes
        xor = first_region ^ second_region
        if not xor.is_empty():
            found.append(f"layer {layer}/{datatype}: {xor.count()} polygons differ")
        if first_texts != second_texts:
            found.append(f"layer {layer}/{datatype}: texts differ")
    first_instances = instances(first, first_cell, rename)
    second_instances = instances(second, second_cell, lambda name: name)
    if first_instances != second_instances:
        only_first = len(set(first_instances) - set(second_instances))
        only_second = len(set(second_instances) - set(first_instances))
        found.append(f"instances: {len(first_instances)} and {len(second_instances)}, "
                     f"{only_first} only in the first, {only_second} only in the second")
    return found
