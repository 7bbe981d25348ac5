import argparse
import re
import sys

import layout_db
import sessions

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
parser.add_argument("--reach", type=float, default=50.0,
                    help="largest Manhattan distance, um, from a unit's cell to a free spare of each kind")
sessions.add_part(parser)
parser.add_argument("--pending", default="tb/pending")
parser.add_argument("--unit-reach", nargs="*", default=[], metavar="UNIT=UM",
                    help="a shorter reach for a unit whose paths have less slack")
arguments = parser.parse_args(sys.argv[1:])

KINDS = {
    "flop": "SDFHx1_",
    "icg": "ICGx1_",
    "ao22": "AO22x1_",
    "aoi21": "AOI21x1_",
    "oai21": "OAI21x1_",
    "nand2": "NAND2x1_",
    "nor2": "NOR2x1_",
    "buf": "BUFx2_",
    "inv": "INVx1_",
}
TIES = ("TIELOx1_", "TIEHIx1_")
UNITS = {
    "slice0": r"(u_read_crossbar\.slice\[0\]|collector\[\d+\]\.u_collector\.operand\[\d+\]\.slice\[0\])\.",
    "slice1": r"(u_read_crossbar\.slice\[1\]|collector\[\d+\]\.u_collector\.operand\[\d+\]\.slice\[1\])\.",
    "slice2": r"(u_read_crossbar\.slice\[2\]|collector\[\d+\]\.u_collector\.operand\[\d+\]\.slice\[2\])\.",
    "slice3": r"(u_read_crossbar\.slice\[3\]|collector\[\d+\]\.u_collector\.operand\[\d+\]\.slice\[3\])\.",
    "collectors": r"collector\[\d+\]\.",
    "arbiter": r"(u_arbiter|u_read_crossbar\.scale_select)",
    "counters": r"u_conflict_counters\.",
    "west": r"(u_request_queue|u_dispatch|u_writeback)\.",
    "east": r"u_feed\.",
    "ahb": r"u_ahb_regs\.",
    "crossings": r"(u_ctrl_crossing|u_snapshot_request|u_snapshot_return|u_main_reset_seen|u_fabric_reset_seen"
                 r"|u_reset_sync)\.",
}
reach = {unit: arguments.reach for unit in UNITS}
for item in arguments.unit_reach:
    unit, _, value = item.partition("=")
    if unit not in UNITS:
        sessions.fail("spare_reach", f"--unit-reach names {unit}, which is not a unit")
    try:
        reach[unit] = float(value)
    except ValueError:
        sessions.fail("spare_reach", f"--unit-reach {item} gives no distance")
SPARE = re.compile(r"spare_([a-z0-9]+)_([a-z0-9]+)_(\d+)$")


def stop(text):
    sessions.fail("spare_cells", text)


try:
    _, block = layout_db.load(arguments.def_file)
except layout_db.LayoutError as error:
    stop(str(error))
dbu = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def plain_name(inst):
    return inst.getName().replace("\\", "")


# spares and ties by name, then the cells of each unit
spares = []
ties = []
unit_points = {unit: [] for unit in UNITS}
unit_patterns = {unit: re.compile(pattern) for unit, pattern in UNITS.items()}
for inst in block.getInsts():
    name = plain_name(inst)
    master = inst.getMaster().getName()
    found = SPARE.match(name)
    if found:
        region, kind, _ = found.groups()
        if kind == "tie":
            if not master.startswith(TIES):
                stop(f"{name} is a {master}, not a tie cell")
            ties.append(inst)
            continue
        if kind not in KINDS:
            stop(f"{name} names a kind of spare that the check does not know")
        if not master.startswith(KINDS[kind]):
            stop(f"{name} is a {master}, not a {KINDS[kind]}* as its kind says")
        spares.append((inst, region, kind))
        continue
    if inst.getMaster().isBlock() or layout_db.physical_kind(inst.getMaster()) or "." not in name:
        continue
    for unit, pattern in unit_patterns.items():
        if pattern.match(name):
            unit_points[unit].append((*centre(inst), name))

for unit, points in unit_points.items():
    if not points:
        stop(f"no instance of {arguments.def_file} matches unit {unit} ({UNITS[unit]})")
if not spares:
    stop(f"{arguments.def_file} holds no spare cells (spare_REGION_KIND_N)")

# a spare is free while every input hangs on a spare tie and no output drives anything
tie_names = {inst.getName() for inst in ties}
faults = []
for tie in ties:
    for iterm in tie.getITerms():
        net = iterm.getNet()
        if not iterm.isOutputSignal() or net is None:
            continue
        for load in net.getITerms():
            if load.getInst().getName() != tie.getName() and not SPARE.match(plain_name(load.getInst())):
                faults.append(f"{plain_name(tie)} drives {plain_name(load.getInst())}, which is not a spare")
        if net.getBTerms():
            faults.append(f"{plain_name(tie)} drives a port")

free = {kind: [] for kind in KINDS}
counts = {}
used = []
for inst, region, kind in spares:
    name = plain_name(inst)
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
        faults.append(f"{name} is {inst.getPlacementStatus()}, not FIRM or LOCKED")
    live = False
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.getSigType() in ("POWER", "GROUND"):
            if net is None:
                faults.append(f"{name} has its {iterm.getMTerm().getName()} pin on no supply net")
            continue
        if iterm.isInputSignal():
            if net is None:
                faults.append(f"{name} has its input {iterm.getMTerm().getName()} open")
                continue
            drivers = [other for other in net.getITerms() if other.isOutputSignal()]
            if len(drivers) != 1 or drivers[0].getInst().getName() not in tie_names or net.getBTerms():
                live = True
        elif iterm.isOutputSignal() and net is not None:
            if len(net.getITerms()) > 1 or net.getBTerms():
                live = True
    counts[(region, kind)] = counts.get((region, kind), 0) + (0 if live else 1)
    if live:
        used.append(name)
    else:
        free[kind].append(centre(inst))

print(arguments.def_file)
regions = sorted({region for region, _ in counts})
print(f"{'free spares':12}" + "".join(f"{kind:>7}" for kind in KINDS) + f"{'all':>7}")
for region in regions:
    row = [counts.get((region, kind), 0) for kind in KINDS]
    print(f"{region:12}" + "".join(f"{value:>7}" for value in row) + f"{sum(row):>7}")
totals = [len(free[kind]) for kind in KINDS]
print(f"{'all':12}" + "".join(f"{value:>7}" for value in totals) + f"{sum(totals):>7}")
print(f"{len(ties)} tie cells, {len(used)} spares in use" + (f" ({', '.join(used[:5])})" if used else ""))
print()

verdict = sessions.Verdict(arguments.pending, arguments.part)
verdict.judge("spare_ties", not faults, f"{len(faults)} faults" + (f", first: {faults[0]}" if faults else
              f" in {len(spares)} spares and {len(ties)} ties"))

# worst distance from a cell of each unit to the nearest free spare of each kind
print(f"worst distance, um, from a unit's cell to the nearest free spare (reach {arguments.reach:.0f} um"
      + "".join(f", {unit} {reach[unit]:.0f} um" for unit in UNITS if reach[unit] != arguments.reach) + ")")
print(f"{'unit':12}{'cells':>7}" + "".join(f"{kind:>7}" for kind in KINDS))
results = []
for unit, points in unit_points.items():
    worst = {}
    for kind in KINDS:
        candidates = free[kind]
        if not candidates:
            worst[kind] = (float("inf"), points[0])
            continue
        worst[kind] = max((min(abs(x - sx) + abs(y - sy) for sx, sy in candidates), (x, y, name))
                          for x, y, name in points)
    print(f"{unit:12}{len(points):>7}" + "".join(
        (f"{worst[kind][0]:>6.1f}" if free[kind] else f"{'none':>6}") + ("*" if worst[kind][0] > reach[unit] else " ")
        for kind in KINDS))
    results.append((unit, worst, len(points)))
print()

for unit, worst, size in results:
    missed = [kind for kind in KINDS if worst[kind][0] > reach[unit]]
    farthest = max(worst, key=lambda kind: worst[kind][0])
    distance, (x, y, name) = worst[farthest]
    absent = [kind for kind in missed if not free[kind]]
    if absent:
        text = f"{unit}: the layout holds no free {', '.join(absent)}"
    elif missed:
        text = (f"{unit}: no free {', '.join(missed)} within {reach[unit]:.0f} um of every cell of the unit"
                f" (worst {distance:.1f} um, {farthest}, from {name} at {x:.1f} {y:.1f})")
    else:
        text = f"{unit}: every kind within {reach[unit]:.0f} um of its {size} cells (worst {distance:.1f} um, {farthest}, from {name})"
    verdict.judge("spare_reach", not missed, text, (unit,))
verdict.close()
