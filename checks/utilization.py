import argparse
import sys

import layout_db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
parser.add_argument("--floorplan", help="DEF of the floorplan stage, for the starting figure")
parser.add_argument("--start", type=float, default=56.0, help="starting utilization of the floorplan, %%")
parser.add_argument("--macros", type=int, default=40)
arguments = parser.parse_args(sys.argv[1:])


def fail(text):
    print(f"FAIL utilization: {text}")
    print("0 passed, 1 failed")
    sys.exit(1)


def overlap_area(box, core):
    width = min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())
    height = min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin())
    return max(0, width) * max(0, height)


def measure(def_path, placed):
    try:
        _, block = layout_db.load(def_path)
    except layout_db.LayoutError as error:
        fail(str(error))
    units = block.getDbUnitsPerMicron()
    if not block.getRows():
        fail(f"{def_path} has no rows, so no core area")
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / (units * units)
    figures = {"cells": 0.0, "taps": 0.0, "fillers": 0.0, "decaps": 0.0, "macros": 0.0}
    counts = dict.fromkeys(figures, 0)
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if placed and not inst.isPlaced():
            unplaced.append(inst.getName())
        if master.isBlock():
            kind = "macros"
            figures[kind] += overlap_area(inst.getBBox(), core) / (units * units)
        else:
            kind = layout_db.physical_kind(master) or "cells"
            figures[kind] += layout_db.area(block, master)
        counts[kind] += 1
    if unplaced:
        fail(f"{len(unplaced)} instances of {def_path} are not placed, first {unplaced[0]}")
    if counts["cells"] == 0:
        fail(f"{def_path} holds no standard cells")
    if counts["macros"] != arguments.macros:
        fail(f"{def_path} holds {counts['macros']} macros, not {arguments.macros}")
    return core_area, figures, counts


core_area, figures, counts = measure(arguments.def_file, True)
free_area = core_area - figures["macros"]
overall = 100 * (figures["cells"] + figures["macros"]) / core_area
cells_only = 100 * figures["cells"] / free_area
if not 0 < overall <= 100 or not 0 < cells_only <= 100:
    fail(f"utilization of {overall:.1f}% over the core and {cells_only:.1f}% over the free core is not a layout's")

print(arguments.def_file)
print(f"{'item':34} {'count':>7} {'area um2':>11}")
print(f"{'core':34} {'':>7} {core_area:>11.1f}")
print(f"{'macros (inside the core)':34} {counts['macros']:>7} {figures['macros']:>11.1f}")
print(f"{'free core (core less macros)':34} {'':>7} {free_area:>11.1f}")
print(f"{'standard cells with a function':34} {counts['cells']:>7} {figures['cells']:>11.1f}")
for kind in ("taps", "fillers", "decaps"):
    print(f"{kind:34} {counts[kind]:>7} {figures[kind]:>11.1f}")
print()
print(f"cells and macros over the core:    {overall:.1f}%")
print(f"cells over the free core:          {cells_only:.1f}%")
if arguments.floorplan:
    start_core, start_figures, _ = measure(arguments.floorplan, False)
    start = 100 * (start_figures["cells"] + start_figures["macros"]) / start_core
    print(f"floorplan, cells and macros:       {start:.1f}% ({arguments.floorplan}, planned {arguments.start:.0f}%)")
else:
    start = arguments.start
    print(f"floorplan, cells and macros:       planned {start:.0f}%, no floorplan DEF given")
print(f"growth since the floorplan:        {overall - start:+.1f} points")
print("taps, fillers and decaps are left out of both figures; the target is that the design routes")
print("PASS utilization: figures measured")
print("1 passed, 0 failed")
