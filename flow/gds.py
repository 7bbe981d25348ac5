import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description='merge a routed DEF with the cell layouts into one GDS')
parser.add_argument('--def', dest='def_file', required=True)
parser.add_argument('--tech', required=True, help='KLayout technology file of the platform')
parser.add_argument('--lef', action='append', default=[], required=True)
parser.add_argument('--gds', action='append', default=[], required=True)
parser.add_argument('--allow-empty', default='', help='regular expression of cells that may have no layout')
parser.add_argument('--top', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()

# the technology gives the layer map and the DEF reader's settings. Its own LEF paths count from
# the DEF's folder, so the LEF files are named here instead.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
if top is None or top.name != args.top:
    sys.exit(f'gds: expected top cell {args.top} in {args.def_file}')

# each cell abstract that the DEF reader made from a LEF macro is replaced by the cell's layout. Cells
# without a layout keep their abstract only where the pattern allows it (the memories).
macros = set()
for path in args.lef:
    with open(path) as lef:
        macros.update(match.group(1) for match in re.finditer(r'^\s*MACRO\s+(\S+)', lef.read(), re.MULTILINE))
abstracts = {cell.name: cell for cell in layout.each_cell() if cell.name in macros}
filled = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    for source in library.each_cell():
        target = abstracts.get(source.name)
        if target is None or source.name in filled:
            continue
        target.clear()
        mapping = db.CellMapping()
        mapping.for_single_cell_full(layout, target.cell_index(), library, source.cell_index())
        target.copy_tree_shapes(source, mapping)
        filled.add(source.name)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
missing = sorted(name for name in abstracts if name not in filled)
refused = [name for name in missing if not (allowed and allowed.fullmatch(name))]
if refused:
    sys.exit(f'gds: {len(refused)} cells have no layout, first {refused[0]}')

layout.write(args.out)
print(f'gds: {args.out} with {len(filled)} cell layouts, abstracts only for {", ".join(missing)}')
