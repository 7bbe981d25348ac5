import argparse
import math
import os
import re
import sys

import odb
import sessions

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan stage")
parser.add_argument("--placed", required=True, help="DEF written by the placement stage")
parser.add_argument("--scripts", default="flow", help="folder of the stage scripts")
parser.add_argument("--scan", help="DEF written by the scan stage")
parser.add_argument("--chains", help="chain listing written by the scan stage")
sessions.add_part(parser)
parser.add_argument("--pending", default="tb/pending")
arguments = parser.parse_args(sys.argv[1:])

platform = os.environ.get("PLATFORM_DIR") or os.path.expandvars("$FLOW_HOME/platforms/asap7")
lefs = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeram7_128x64.lef",
]

results = []


def record(key, passed, text):
    results.append((key, passed, text))


def load(def_path):
    if not os.path.isfile(def_path):
        raise SystemExit(f"FAIL {def_path} is missing")
    db = odb.dbDatabase.create()
    for name in lefs:
        path = os.path.join(platform, "lef", name)
        if not os.path.isfile(path):
            raise SystemExit(f"FAIL {path} is missing")
        odb.read_lef(db, path)
    odb.read_def(db.getTech(), def_path)
    block = db.getChip().getBlock()
    if block is None:
        raise SystemExit(f"FAIL {def_path} holds no design")
    return db, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def utilization(block):
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        used += master.getWidth() * master.getHeight()
    return 100.0 * used / box_area(core)


# outline and starting utilization
floorplan_db, floorplan = load(arguments.floorplan)
die = floorplan.getDieArea()
width = microns(floorplan, die.xMax() - die.xMin())
height = microns(floorplan, die.yMax() - die.yMin())
aspect = max(width, height) / min(width, height)
record("outline", 1.0 <= aspect <= 1.25, f"die {width:.2f} x {height:.2f} um, aspect ratio {aspect:.3f} (1.0 to 1.25)")
start = utilization(floorplan)
record("utilization", abs(start - 56.0) <= 1.5, f"starting utilization {start:.1f}% over cells and macros (56% +- 1.5)")

db, block = load(arguments.placed)
placed_die = block.getDieArea()
record("outline_kept", (placed_die.xMax(), placed_die.yMax()) == (die.xMax(), die.yMax()), "placement keeps the floorplan's die")
print(f"placed utilization {utilization(block):.1f}% (cells after repair, taps and fill left out)")

# macros, pin edges and address ends
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
element = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_64x256"]
scale = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_128x64"]
record("macros", len(element) == 32 and len(scale) == 8, f"{len(element)} fakeram7_64x256 and {len(scale)} fakeram7_128x64 (32 and 8)")
centre_y = (die.yMin() + die.yMax()) / 2


def faces(inst):
    box = inst.getBBox()
    pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == "SIGNAL"]
    west = all(pin.xMin() == box.xMin() for pin in pins)
    east = all(pin.xMax() == box.xMax() for pin in pins)
    address = inst.findITerm("addr_in[0]").getBBox()
    upper = address.yMin() + address.yMax() > box.yMin() + box.yMax()
    return ("west" if west else "east" if east else "mixed"), ("north" if upper else "south")


wrong = []
banks = {}
for inst in element:
    found = re.search(r"element_bank\D*(\d+)\D*slice\D*(\d+)", inst.getName())
    if not found:
        wrong.append(f"{inst.getName()} has no bank and slice in its name")
        continue
    bank, slice_index = int(found[1]), int(found[2])
    box = inst.getBBox()
    banks.setdefault(bank, []).append((box.xMin(), box.yMin(), slice_index))
    pin_face, address_face = faces(inst)
    north = (box.yMin() + box.yMax()) / 2 > centre_y
    partner = [other for other in element if other is not inst and other.getBBox().yMin() == box.yMin()
               and 0 < abs(other.getBBox().xMin() - box.xMin()) < 2 * (box.xMax() - box.xMin()) + 20 * block.getDbUnitsPerMicron()]
    facing = [other for other in partner if (other.getBBox().xMin() > box.xMin()) == (pin_face == "east")
              and faces(other)[0] != pin_face
              and microns(block, min(abs(other.getBBox().xMin() - box.xMax()), abs(box.xMin() - other.getBBox().xMax()))) >= 5.0]
    if address_face != ("south" if north else "north"):
        wrong.append(f"{inst.getName()} {inst.getOrient()} turns its address end away from the centre band")
    if not facing:
        wrong.append(f"{inst.getName()} {inst.getOrient()} faces its pins ({pin_face}) to no channel")
record("macro_orientation", not wrong, "; ".join(wrong[:4]) or "every element macro faces its pins to its channel and its address end to the centre band")

rows = []
for bank, places in sorted(banks.items()):
    ys = {y for _, y, _ in places}
    order = [slice_index for _, _, slice_index in sorted(places)]
    if len(ys) != 1 or order != [0, 1, 2, 3]:
        rows.append(f"bank {bank} rows {sorted(ys)} slices west to east {order}")
record("bank_rows", len(banks) == 8 and not rows, "; ".join(rows) or "each bank's four macros stand in one row, slices 0 to 3 west to east")

# keep-outs: a placement blockage over each pin channel and no cell in it
channels = []
for first in element:
    for second in element:
        a, b = first.getBBox(), second.getBBox()
        gap = microns(block, b.xMin() - a.xMax())
        if a.yMin() == b.yMin() and 5.0 <= gap <= 20.0 and faces(first)[0] == "east" and faces(second)[0] == "west":
            channels.append(odb.Rect(a.xMax(), a.yMin(), b.xMin(), a.yMax()))
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
# a sliver under one row height at either end of a channel holds no row, so it needs no blockage
row_height = block.getRows()[0].getSite().getHeight() if block.getRows() else 0
unblocked = [channel for channel in channels if not any(
    blockage.xMin() <= channel.xMin() and blockage.xMax() >= channel.xMax()
    and blockage.yMin() < channel.yMin() + row_height and blockage.yMax() > channel.yMax() - row_height for blockage in blockages)]
record("channel_blockages", len(channels) == 16 and not unblocked,
       f"{len(channels)} channel pieces between facing macro columns (16), {len(unblocked)} without a placement blockage")
intruders = [inst.getName() for inst in block.getInsts() if not inst.getMaster().isBlock()
             and any(overlap(inst.getBBox(), channel) for channel in channels)]
record("channel_cells", not intruders, f"{len(intruders)} cells in the pin channels" + (f", first {intruders[0]}" if intruders else ""))

# pin edges
edges = {"west": [], "east": [], "north": [], "south": []}
misplaced = []
high_layers = []
corner_reach = 20.0
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    shapes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not shapes:
        misplaced.append(f"{name} has no pin")
        continue
    shape = shapes[0]
    layer = shape.getTechLayer().getName()
    if shape.getTechLayer().getRoutingLevel() > 7:
        high_layers.append(f"{name} on {layer}")
    x, y = (shape.xMin() + shape.xMax()) / 2, (shape.yMin() + shape.yMax()) / 2
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    edge = min(distances, key=distances.get)
    edges[edge].append(name)
    if re.match(r"(req|wb)_", name):
        wanted = edge == "west"
    elif name.startswith("feed_"):
        wanted = edge == "east"
    elif re.match(r"(ahb|scan)_|hclk$|hresetn$", name):
        wanted = edge == "north" and x < (die.xMin() + die.xMax()) / 2
    elif name in ("clk", "rst_n"):
        wanted = microns(block, x - die.xMin()) <= corner_reach and microns(block, y - die.yMin()) <= corner_reach
    else:
        wanted = False
    if not wanted:
        misplaced.append(f"{name} on the {edge} edge")
record("pin_edges", not misplaced, "; ".join(misplaced[:4]) or
       f"west {len(edges['west'])}, east {len(edges['east'])}, north {len(edges['north'])}, clk and rst_n at the southwest corner")

# signal layers M1 to M7, supplies on M8 and M9 above the rails
above = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    for shape in wire.getShapes():
        if shape.getTechLayer() is not None and shape.getTechLayer().getRoutingLevel() > 7:
            above.append(net.getName())
            break
record("signal_layers", not high_layers and not above, f"{len(high_layers)} pins and {len(above)} signal nets above M7")
strap_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for shape in swire.getWires():
                # via stacks carry short patches on the layers they cross; a strap runs at least 5 um
                length = max(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin())
                if not shape.isVia() and microns(block, length) >= 5.0:
                    strap_layers.add(shape.getTechLayer().getName())
straps = sorted(layer for layer in strap_layers if layer not in ("M1",))
record("supply_layers", straps == ["M8", "M9"], f"supply wires on {sorted(strap_layers)}, straps above the rails on {straps} (M8 and M9)")
settings = []
for name in sorted(os.listdir(arguments.scripts)):
    if name.endswith(".tcl"):
        with open(os.path.join(arguments.scripts, name)) as script:
            settings += re.findall(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", script.read())
record("routing_setting", bool(settings) and all(int(high) <= 7 for _, high in settings),
       f"set_routing_layers -signal in the stage scripts: {['M%s-M%s' % pair for pair in settings] or 'none found'}")

# scan flops after the swap
scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
plain_flops = [inst.getName() for inst in block.getInsts() if re.match(r"DFF[HL]Q", inst.getMaster().getName())]
record("scan_flops", scan_flops and not plain_flops, f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops left")


# the port or cell behind a net, past buffers, and the inverters passed
def driver(net):
    inversions = 0
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName(), inversions
        outputs = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(outputs) != 1:
            return None, inversions
        inst = outputs[0].getInst()
        kind = re.match(r"(BUF|HB|INV)", inst.getMaster().getName())
        if not kind:
            return inst, inversions
        inversions += kind[1] == "INV"
        net = inst.findITerm("A").getNet()
    return None, inversions


def clock_domain(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(100):
        source, inversions = driver(net)
        if isinstance(source, str):
            return source if inversions % 2 == 0 else f"inverted {source}"
        if source is None or not source.getMaster().getName().startswith("ICG"):
            return "unknown"
        net = source.findITerm("CLK").getNet()
    return "unknown"


# scan chains on the stitched DEF, traced back from each scan_out to its scan_in
chain_count = 16
if not arguments.scan or not arguments.chains:
    record("scan_chains", False, "no stitched DEF and chain listing given (--scan, --chains), so no chain was traced")
else:
    if not os.path.isfile(arguments.chains):
        raise SystemExit(f"FAIL {arguments.chains} is missing")
    scan_db, scan_block = load(arguments.scan)
    stitched_flops = {inst.getName() for inst in scan_block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    chains, faults, seen = [], [], {}
    for index in range(chain_count):
        port = scan_block.findBTerm(f"scan_out[{index}]")
        net = port.getNet() if port else None
        elements = []
        while True:
            source, inversions = driver(net)
            if inversions % 2:
                faults.append(f"chain {index} has an odd number of inverters between two elements")
            if isinstance(source, str) or source is None:
                if source != f"scan_in[{index}]":
                    faults.append(f"chain {index} reaches {source or 'no driver'} instead of scan_in[{index}]")
                break
            name, master = source.getName(), source.getMaster().getName()
            if name in seen:
                faults.append(f"{name} is on chains {seen[name]} and {index}")
                break
            seen[name] = index
            if master.startswith("SDFH"):
                net = source.findITerm("SI").getNet()
            elif master.startswith("DLL"):
                net = source.findITerm("D").getNet()
            else:
                faults.append(f"chain {index} passes through {master} {name}")
                break
            elements.insert(0, (name, clock_domain(source), "lockup" if master.startswith("DLL") else "flop"))
        chains.append(elements)
    lengths = [sum(kind == "flop" for _, _, kind in elements) for elements in chains]
    missing = len(stitched_flops - set(seen))
    record("scan_chains", not faults and not missing,
           "; ".join(faults[:3]) or f"{len(seen)} elements on {chain_count} chains from scan_in to scan_out" +
           (f", {missing} of {len(stitched_flops)} scan flops on no chain" if missing else f", all {len(stitched_flops)} scan flops"))
    spread = (max(lengths) - min(lengths)) / max(1, max(lengths))
    record("scan_balance", min(lengths) > 0 and spread <= 0.10,
           f"chain lengths {min(lengths)} to {max(lengths)} flops, {100 * spread:.1f}% apart (10%)")

    # clock changes need a lockup latch on the clock of the flop before it, and hclk flops come last
    crossings = []
    lockups = 0
    for index, elements in enumerate(chains):
        domains = [domain for _, domain, _ in elements]
        if any(domain not in ("clk", "hclk") for domain in domains):
            crossings.append(f"chain {index} has a flop of clock {next(d for d in domains if d not in ('clk', 'hclk'))}")
        for position, (name, domain, kind) in enumerate(elements):
            before = elements[position - 1] if position else None
            if kind == "lockup":
                lockups += 1
                after = elements[position + 1] if position + 1 < len(elements) else None
                if not before or before[2] != "flop" or before[1] != domain or not after or after[1] == domain:
                    crossings.append(f"lockup latch {name} of chain {index} is not between a flop of its clock and one of the other")
            elif before and before[2] == "flop" and before[1] != domain:
                crossings.append(f"chain {index} passes from {before[0]} ({before[1]}) to {name} ({domain}) without a lockup latch")
        flops = [domain for domain, (_, _, kind) in zip(domains, elements) if kind == "flop"]
        if "hclk" in flops and "clk" in flops[flops.index("hclk"):]:
            crossings.append(f"chain {index} has clk flops after its hclk flops")
    record("scan_lockups", not crossings, "; ".join(crossings[:3]) or
           f"{lockups} lockup latches, one at every change of clock, hclk flops at the end of their chains")

    ends = [f"chain {index} ends on {elements[-1][0]}" for index, elements in enumerate(chains)
            if elements and "first_stage" in elements[-1][0]]
    record("scan_chain_ends", not ends, "; ".join(ends[:3]) or "no chain ends on a synchronizer's first stage")

    listed = {}
    unparsed = []
    with open(arguments.chains) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit():
                unparsed.append(number)
                continue
            listed.setdefault(int(fields[0]), []).append(tuple(fields[1:]))
    differing = [index for index in range(chain_count) if listed.get(index, []) != chains[index]]
    record("scan_listing", not unparsed and not differing and sorted(listed) == list(range(chain_count)),
           f"{arguments.chains}: " + (f"lines {unparsed[:3]} unparsed" if unparsed else
                                      f"chains {differing[:4]} differ from the DEF" if differing else "agrees with the DEF"))

# verdict
verdict = sessions.Verdict(arguments.pending, arguments.part)
for key, passed, text in results:
    verdict.judge(f"floorplan_{key}", passed, text)
verdict.close()
