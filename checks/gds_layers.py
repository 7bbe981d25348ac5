import argparse
import os
from collections import Counter
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="GDS of the released layout")
parser.add_argument("--after", required=True, help="GDS of the revision")
parser.add_argument("--tech", required=True, help="KLayout technology file, whose DEF layer map names the layers")
parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
arguments = parser.parse_args(sys.argv[1:])


def fail(text):
    print(f"FAIL gds_layers: {text}")
    sys.exit(1)


for path in (arguments.before, arguments.after, arguments.tech):
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# layer names from the technology's DEF layer map
with open(arguments.tech) as handle:
    mapping = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", handle.read())
if not mapping:
    fail(f"{arguments.tech} holds no layer map")
names = {(int(layer), int(datatype)): name for name, layer, datatype in mapping}
unknown = [name for name in arguments.held if name not in names.values()]
if unknown:
    fail(f"the layer map of {arguments.tech} has no layer {', '.join(unknown)}")

layouts = []
for path in (arguments.before, arguments.after):
    layout = db.Layout()
    layout.read(path)
    if layout.top_cell() is None:
        fail(f"{path} has no single top cell")
    layouts.append(layout)
before, after = layouts
if before.top_cell().name != after.top_cell().name:
    fail(f"top cells differ: {before.top_cell().name} and {after.top_cell().name}")
if before.dbu != after.dbu:
    fail(f"database units differ: {before.dbu} and {after.dbu}")

# the top cell's own shapes and instances, and every child cell's shapes, layer by layer. Child cells
# come from the kit's cell layouts and the DEF's vias, so a changed cell or instance counts against
# every layer that the cell holds
def shape_sets(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = Counter(str(shape) for shape in cell.shapes(index).each())
        if found:
            shapes[(info.layer, info.datatype)] = found
    return shapes


def cell_layers(layout):
    layers = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        own = {(layout.get_info(index).layer, layout.get_info(index).datatype)
               for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
        for instance in cell.each_inst():
            own |= layers[layout.cell(instance.cell_index).name]
        layers[cell.name] = own
    return layers


tops = [layout.top_cell() for layout in layouts]
top_shapes = [shape_sets(layout, top) for layout, top in zip(layouts, tops)]
instances = [Counter(f"{instance.cell.name} {instance.trans} {instance.size()}" for instance in top.each_inst())
             for top in tops]
layers_of = [cell_layers(layout) for layout in layouts]
children = [{cell.name: shape_sets(layout, cell) for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
            for layout, top in zip(layouts, tops)]

keys = sorted(set(top_shapes[0]) | set(top_shapes[1]) | {key for layers in layers_of for name in layers for key in layers[name]})
differences = Counter()
for key in set(top_shapes[0]) | set(top_shapes[1]):
    first, second = top_shapes[0].get(key, Counter()), top_shapes[1].get(key, Counter())
    differences[key] += sum((first - second).values()) + sum((second - first).values())
for line, count in ((instances[0] - instances[1]) + (instances[1] - instances[0])).items():
    name = line.split()[0]
    for key in layers_of[0].get(name, set()) | layers_of[1].get(name, set()):
        differences[key] += count
for name in set(children[0]) | set(children[1]):
    if children[0].get(name) != children[1].get(name):
        first, second = children[0].get(name, {}), children[1].get(name, {})
        for key in set(first) | set(second):
            if first.get(key) != second.get(key):
                differences[key] += 1

changed = []
print(f"{'layer':12}{'gds':>8}{'top shapes before':>20}{'after':>10}{'changed':>10}")
for key in keys:
    name = names.get(key, f"{key[0]}/{key[1]}")
    counts = [sum(shapes.get(key, Counter()).values()) for shapes in top_shapes]
    if differences[key]:
        changed.append(name)
    print(f"{name:12}{key[0]:>5}/{key[1]:<2}{counts[0]:>20}{counts[1]:>10}{differences[key]:>10}")

print()
print(f"layers changed: {', '.join(changed) if changed else 'none'}")
held_present = [name for name in arguments.held if name in (names.get(key) for key in keys)]
missing = [name for name in arguments.held if name not in held_present]
if missing:
    fail(f"held layer {', '.join(missing)} is in neither file")
moved = [name for name in arguments.held if name in changed]
if moved:
    fail(f"held layers changed: {', '.join(moved)}")
print(f"PASS gds_layers: {len(changed)} of {len(keys)} layers changed, none of {', '.join(arguments.held) or 'no held layer'}")
