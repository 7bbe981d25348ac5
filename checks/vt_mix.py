import argparse
import re
import sys

import layout_db
import sessions

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share of the cells, %%")
sessions.add_part(parser)
parser.add_argument("--pending", default="tb/pending")
arguments = parser.parse_args(sys.argv[1:])


def fail(text):
    sessions.fail("vt_mix", text)


try:
    _, block = layout_db.load(arguments.def_file)
except layout_db.LayoutError as error:
    fail(str(error))

# count by flavour, with the clock network apart
flavours = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
counts = {}
physical = {"taps": 0, "fillers": 0, "decaps": 0}
macros = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros += 1
        continue
    kind = layout_db.physical_kind(master)
    if kind:
        physical[kind] += 1
        continue
    found = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master.getName())
    if not found:
        fail(f"{inst.getName()} is a {master.getName()}, whose flavour the name does not give")
    clock = any(iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
                for iterm in inst.getITerms())
    key = (flavours[found[1]], "clock" if clock else "other")
    counts[key] = counts.get(key, 0) + 1

cells = sum(counts.values())
if cells == 0:
    fail(f"{arguments.def_file} holds no standard cells")

print(arguments.def_file)
print(f"{'flavour':8} {'clock':>7} {'other':>7} {'cells':>7} {'share':>7}")
for flavour in ("SLVT", "LVT", "RVT", "SRAM"):
    clock, other = counts.get((flavour, "clock"), 0), counts.get((flavour, "other"), 0)
    if clock + other:
        print(f"{flavour:8} {clock:>7} {other:>7} {clock + other:>7} {100 * (clock + other) / cells:>6.1f}%")
clock_cells = sum(count for (_, kind), count in counts.items() if kind == "clock")
print(f"{'all':8} {clock_cells:>7} {cells - clock_cells:>7} {cells:>7}")
print(f"not counted: {physical['taps']} taps, {physical['fillers']} fillers, {physical['decaps']} decaps, {macros} macros")

slvt = counts.get(("SLVT", "clock"), 0) + counts.get(("SLVT", "other"), 0)
share = 100 * slvt / cells
with_physical = 100 * slvt / (cells + sum(physical.values()))
print(f"SLVT share {share:.1f}% of the cells with a function; {with_physical:.1f}% if taps, fillers and decaps were counted")
print("the share leaves out taps, fillers and decaps, whose number follows the free area rather than the logic")

verdict = sessions.Verdict(arguments.pending, arguments.part)
verdict.judge("vt_mix", share <= arguments.limit,
              f"{slvt} of {cells} cells are SLVT, {share:.1f}% (at most {arguments.limit:.0f}%)")
verdict.close()
