import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description='draw the floorplan of a routed DEF: macros, slices, strips, supply straps and clock tree')
parser.add_argument('--def', dest='def_file', required=True)
parser.add_argument('--lef', action='append', default=[], required=True)
parser.add_argument('--out', required=True)
parser.add_argument('--width', type=int, default=560, help='picture width in pixels')
parser.add_argument('--clock', default='clk', help='clock port whose tree is drawn')
parser.add_argument('--tree-prefix', default='clkbuf', help='name prefix of the clock tree buffers')
parser.add_argument('--clock-layers', default='M6,M7', help='routing layers of the clock wires drawn')
args = parser.parse_args()

# sizes of the kit's sites and cells, and the cells' output pins
sizes = {}
outputs = collections.defaultdict(set)
for path in args.lef:
    owner = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] in ('MACRO', 'SITE') and len(words) == 2 and owner is None:
                owner = words[1]
            elif owner and words[0] == 'SIZE':
                sizes[owner] = (float(words[1]), float(words[3]))
            elif owner and words[0] == 'PIN':
                pin = words[1]
            elif pin and words[0] == 'DIRECTION' and words[1] == 'OUTPUT':
                outputs[owner].add(pin)
            elif words[0] == 'END' and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == owner:
                    owner = None


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


# die area, rows and net connections from the DEF text, since the layout reader keeps no
# rows or connections
die = db.DBox()
core = db.DBox()
connections = {}
dbu = None
section = None
net = None
with open(args.def_file) as def_text:
    for line in def_text:
        words = line.split()
        if not words:
            continue
        if words[0] == 'UNITS':
            dbu = 1.0 / float(words[3])
        elif words[0] == 'DIEAREA':
            die = db.DBox(int(words[2]) * dbu, int(words[3]) * dbu, int(words[6]) * dbu, int(words[7]) * dbu)
        elif words[0] == 'ROW':
            x, y = int(words[3]) * dbu, int(words[4]) * dbu
            count, step = int(words[7]), int(words[11]) * dbu
            core += db.DBox(x, y, x + count * step, y + sizes[words[2]][1])
        elif words[0] == 'NETS':
            section = 'nets'
        elif words[:2] == ['END', 'NETS']:
            break
        elif section == 'nets':
            if words[0] == '-':
                net = unescape(words[1])
                connections[net] = []
                words = words[2:]
            elif words[0] != '(':
                net = None
            if net is None:
                continue
            head = ' '.join(words).split('+')[0].split(';')[0]
            connections[net] += [(unescape(inst), pin) for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)]
            if '+' in words or ';' in words:
                net = None
if die.empty() or core.empty():
    sys.exit(f'picture: no die area or rows in {args.def_file}')

# routing, supply straps and placements
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.net_property_name = 'net'
config.instance_property_name = 'name'
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

masters = {}
cells = []
macros = []
for inst in top.each_inst():
    master = inst.cell.name
    if master not in sizes:
        continue
    name = inst.property('name')
    masters[name] = master
    width, height = sizes[master]
    box = inst.dcplx_trans * db.DBox(0, 0, width, height)
    if master.startswith('fakeram'):
        macros.append((name, master, box))
    elif not re.match(r'(FILLER|DECAP|TAPCELL)', master):
        cells.append(box)

element_macros = {}
scale_macros = {}
for name, master, box in macros:
    element = re.search(r'element_bank\D*(\d+)\D*slice\D*(\d+)', name)
    scale = re.search(r'scale_bank\D*(\d+)\D*half\D*(\d+)', name)
    if master == 'fakeram7_64x256' and element:
        element_macros[(int(element.group(1)), int(element.group(2)))] = box
    elif master == 'fakeram7_128x64' and scale:
        scale_macros[(int(scale.group(1)), int(scale.group(2)))] = box
    else:
        sys.exit(f'picture: cannot place macro {name} of {master}')

# slices span the core from south to north over their macro columns, and the strips fill
# the core on either side of them
slices = []
for slice_index in sorted({slice_index for _, slice_index in element_macros}):
    columns = [box for (_, index), box in element_macros.items() if index == slice_index]
    slices.append(db.DBox(min(box.left for box in columns), core.bottom, max(box.right for box in columns), core.top))
strips = [db.DBox(core.left, core.bottom, slices[0].left, core.top), db.DBox(slices[-1].right, core.bottom, core.right, core.top)]

# the port's buffered tree down to the clock gates
drivers = {}
loads = collections.defaultdict(list)
for net, pins in connections.items():
    for inst, pin in pins:
        if inst == 'PIN':
            if pin == args.clock:
                drivers[net] = 'PIN'
        elif pin in outputs[masters.get(inst, '')]:
            drivers[net] = inst
        else:
            loads[net].append(inst)
clock_nets = {net for net, driver in drivers.items() if driver == 'PIN'}
clock_label = f'{args.clock} tree, ' + ' and '.join(args.clock_layers.split(','))
outputs_of = collections.defaultdict(list)
for net, driver in drivers.items():
    outputs_of[driver].append(net)
pending = list(clock_nets)
while pending:
    for inst in loads[pending.pop()]:
        if inst.startswith(args.tree_prefix):
            pending += [net for net in outputs_of[inst] if net not in clock_nets]
            clock_nets.update(outputs_of[inst])
print(f'picture: {len(element_macros)} element and {len(scale_macros)} scale macros, {len(slices)} slices, '
      f'{len(clock_nets)} nets in the {clock_label}')

clock_wires = []
straps = {'VDD': [], 'VSS': []}
for layer_name in args.clock_layers.split(',') + ['M8', 'M9']:
    layer = layout.find_layer(db.LayerInfo(layer_name))
    if layer is None:
        continue
    for shape in top.shapes(layer).each():
        net = shape.property('net')
        box = shape.dbbox()
        if net in clock_nets:
            clock_wires.append(shape.dpolygon)

        # the rails' via stacks carry short fill pieces on M8
        elif layer_name in ('M8', 'M9') and net in straps and max(box.width(), box.height()) > 4 * min(box.width(), box.height()):
            straps[net].append(box)

# picture geometry, one layer for each color, every shape filled
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell('floorplan')
colors = []


def layer(color):
    colors.append(color)
    return canvas.shapes(picture.layer(len(colors), 0))


def frame(target, box, width, dash=None):
    corners = [box.p1, db.DPoint(box.right, box.bottom), box.p2, db.DPoint(box.left, box.top), box.p1]
    for start, end in zip(corners, corners[1:]):
        length = start.distance(end)
        piece = dash or length
        position = 0.0
        while position < length:
            first = start + (end - start) * (position / length)
            last = start + (end - start) * (min(position + piece, length) / length)
            target.insert(db.DBox(first, last).enlarged(width / 2, width / 2))
            position += 2 * piece


# text as polygons, since the view's own fonts draw strokes a third of a pixel wide
font = db.TextGenerator.default_generator()
cap_height = font.text('X', picture.dbu, 1).bbox().height() * picture.dbu


def text(target, string, x, y, height, centered=True):
    glyphs = font.text(string, picture.dbu, height / cap_height)
    left = x - (glyphs.bbox().width() * picture.dbu / 2 if centered else 0)
    target.insert(glyphs.moved(round(left / picture.dbu), round((y - height / 2) / picture.dbu)))


# strips beneath everything
strip_tint = layer(0xe9f3e4)
for box in strips:
    strip_tint.insert(box)

# standard cell density, in bins
shade_light = layer(0xe8e8e8)
shade_dark = layer(0xd0d0d0)
bin_size = 5.0
area = collections.Counter()
for box in cells:
    area[(int((box.left - die.left) // bin_size), int((box.bottom - die.bottom) // bin_size))] += box.area()
for (column, row), used in area.items():
    fraction = used / bin_size ** 2
    box = db.DBox(die.left + column * bin_size, die.bottom + row * bin_size, die.left + (column + 1) * bin_size, die.bottom + (row + 1) * bin_size)
    if fraction > 0.6:
        shade_dark.insert(box)
    elif fraction > 0.2:
        shade_light.insert(box)

# macros
element_fill = layer(0x9db4d6)
scale_fill = layer(0xe8bd6a)
for box in element_macros.values():
    element_fill.insert(box)
for box in scale_macros.values():
    scale_fill.insert(box)

# straps as hairlines on their center lines, since at their true width the M9 pairs cover
# more than half of the core
vdd_lines = layer(0xe89090)
vss_lines = layer(0x90a8e8)
line_width = 0.2
for net, target in (('VDD', vdd_lines), ('VSS', vss_lines)):
    for box in straps[net]:
        center = box.center()
        if box.width() > box.height():
            target.insert(db.DBox(box.left, center.y - line_width / 2, box.right, center.y + line_width / 2))
        else:
            target.insert(db.DBox(center.x - line_width / 2, box.bottom, center.x + line_width / 2, box.top))

# slice and strip outlines, clock wires, bank numbers and die
slice_frames = layer(0x303030)
strip_frames = layer(0x208a3c)
for box in slices:
    frame(slice_frames, box, 0.6, dash=3.0)
for box in strips:
    frame(strip_frames, box, 0.9)

clock = layer(0xff6a00)
clock.insert(db.Region([wire.to_itype(picture.dbu) for wire in clock_wires]).merged().sized(round(0.7 / picture.dbu)))

element_text = layer(0x1e3a66)
scale_text = layer(0x5e3f00)
for (bank, _), box in element_macros.items():
    text(element_text, str(bank), box.center().x, box.center().y, 9.0)
for (bank, _), box in scale_macros.items():
    text(scale_text, str(bank), box.center().x, box.center().y, 7.0)

outline = layer(0x000000)
frame(outline, die, 1.2)

# region names above the die
labels = layer(0x202020)
label_y = die.top + 6.0
for index, box in enumerate(slices):
    text(labels, f'slice {index}', box.center().x, label_y, 6.0)
for name, box in zip(('west', 'east'), strips):
    text(labels, name, box.center().x, label_y, 6.0)

# legend below the die
legend_text = layer(0x202020)
entries = [
    (element_fill, 'element macro, bank'), (scale_fill, 'scale macro, bank'), (shade_dark, 'standard cells'),
    (slice_frames, 'slice'), (strip_frames, 'strip'), (clock, clock_label),
    (vdd_lines, 'VDD strap, M8 and M9'), (vss_lines, 'VSS strap, M8 and M9'),
]
columns = 3
column_width = die.width() / columns
for index, (target, name) in enumerate(entries):
    x = die.left + (index % columns) * column_width
    y = die.bottom - 9.0 - (index // columns) * 10.0
    swatch = db.DBox(x, y - 3.0, x + 8.0, y + 3.0)
    if target in (vdd_lines, vss_lines):
        for line_x in (1.0, 3.0, 5.0, 7.0):
            target.insert(db.DBox(x + line_x - line_width / 2, swatch.bottom, x + line_x + line_width / 2, swatch.top))
    elif target is clock:
        target.insert(db.DBox(x, y - 0.8, x + 8.0, y + 0.8))
    elif target is slice_frames:
        frame(target, swatch, 0.6, dash=1.4)
    elif target is strip_frames:
        strip_tint.insert(swatch)
        frame(target, swatch, 0.9)
    else:
        target.insert(swatch)
    text(legend_text, name, x + 11.0, y, 5.0, centered=False)
legend_bottom = y - 7.0

# drawing, later layers on top
view = lay.LayoutView()
view.show_layout(picture, False)
for number, color in enumerate(colors, 1):
    properties = lay.LayerPropertiesNode()
    properties.source = f'{number}/0@1'
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.max_hier()

window = die.enlarged(4.0, 4.0) + db.DBox(die.left, legend_bottom, die.right, label_y + 7.0)
height = round(args.width * window.height() / window.width())
view.save_image_with_options(args.out, args.width, height, 1, 3, 1, window, False)
print(f'picture: {args.out}, {args.width} x {height} px')
