"""Power at TT split into shares, from a sign-off output folder's own figures.

    python3 checks/power_shares.py --signoff DIR --limits LIMITS.toml [--out FILE.tsv]

The shares, each in mW at TT over the sign-off's workload:

    macro_adder        the fixed power per macro of the locked limits ([power] macro_mw), times
                       the number of macros of each master
    macro_clock_pins   the internal power of the macros' clock pins
    macro_other_pins   the rest of the macros' dynamic power: the internal power of their other
                       pins and the switching power of the nets that they drive (rd_out)
    clock_tree         the dynamic power of the clock tree's cells: every standard cell one of whose
                       outputs carries a clock, which are the clock buffers and inverters and the
                       clock gates (ICG). This is the sign-off's own clock group: power/clocks.log
                       lists such a cell as "GROUP clock" (an output pin whose 'clocks' property is
                       not empty). A cell on a clock net that drives no clock, such as a register
                       whose clock pin sits on one, is not part of the tree
    registers          the dynamic power of the flip-flops and latches, the sign-off's "GROUP
                       sequential" (all_registers -cells) less any cell of the clock tree
    logic              the dynamic power of every other standard cell, fillers and decaps included
                       (they draw nothing)
    leakage            the leakage of every cell and macro
    total              the sum, which must equal report.json's power_mw within 0.1 mW

Dynamic power is internal plus switching power. The figures come from the sign-off's per-instance
table (power/instances.tsv), its clock groups (power/clocks.log), the activity it annotated
(activity/activity.tcl) and the macros' Liberty that it read (power/macro*.lib).

How the sign-off's macro power is made up (worked out from build/signoff_lillebaelt_oc_1200 and
checked on every run by this script):

  * report.json's macro_power_mw is the sum of the macros' rows of instances.tsv (internal, switching
    and leakage) plus the adder of the limits: 40 macros of the grade, 32 x 3.43 + 8 x 1.72 =
    123.52 mW, and 32 x 3.0 + 8 x 1.5 = 108 mW for the 1.05 GHz part. power_mw is the sum of all
    rows of instances.tsv plus the same adder.
  * A macro's internal power is that of its input pins. For each, the timer takes the mean of the
    Liberty's rise_power and fall_power energy (both 1.345 for the clock pin of fakeram7_64x256 and
    of fakeram7_128x64, constant over slew) times the pin's transition density from the activity
    file. The energy unit is the Liberty's voltage_unit squared times its capacitive_load_unit:
    1 V x 1 V x 1 pF = 1 pJ. So 1.345 pJ is the energy of each edge, rising or falling, 2.69 pJ per
    clock cycle: at 1.2 GHz (density 2.398e9 per second) 3.225 mW per macro, at 1.05 GHz (2.1e9)
    2.825 mW.
  * What is left of a macro's internal power after its clock pin is exactly the scalar inputs
    ce_in and we_in at 0.013 pJ per edge, to within 1e-9 W per macro. The bus pins addr_in and
    wd_in, whose internal_power groups sit in the Liberty's bus groups, add nothing in the
    sign-off's power run. The script prints what they would add as a figure apart (not part of
    any share or the total).

So each macro's clock pin share is the clock pin's energy per edge (mean of rise and fall, in
joules) times the clock pin's density, and the rest of the macro's internal power plus its
switching power is its other pins' share. The leakage of the macros goes to leakage.

The macros have a typical view only, so every share that contains macro power (macro_clock_pins,
macro_other_pins, leakage and total) is an estimate.

Any file, figure, header or line that the script cannot find or parse fails it (exit 1).
"""
import argparse
import csv
import glob
import json
import math
import os
import re
import sys
import tomllib

TOLERANCE_MW = 0.1

SHARES = (
    ("macro_adder", "the limits' fixed power per macro ([power] macro_mw)", False),
    ("macro_clock_pins", "internal power of the macros' clock pins", True),
    ("macro_other_pins", "macros' other pins: internal power and the switching power of their outputs", True),
    ("clock_tree", "clock buffers, inverters and gates (cells with an output carrying a clock), dynamic", False),
    ("registers", "flip-flops and latches, dynamic", False),
    ("logic", "all other standard cells, dynamic", False),
    ("leakage", "leakage of every cell and macro", True),
    ("total", "the sum of the shares", True),
)


class ShareError(Exception):
    pass


def fail(text):
    print(f"FAIL power_shares: {text}")
    print("0 passed, 1 failed")
    sys.exit(1)


def read_limits(path):
    """[power] macro_mw of a limits file, as {master: mW}."""
    try:
        with open(path, "rb") as file:
            limits = tomllib.load(file)
    except OSError as error:
        raise ShareError(f"cannot read the limits {path}: {error}")
    except tomllib.TOMLDecodeError as error:
        raise ShareError(f"cannot parse the limits {path}: {error}")
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not macro_mw:
        raise ShareError(f"{path} has no [power] macro_mw table")
    for master, value in macro_mw.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)) or value < 0:
            raise ShareError(f"{path}: macro_mw.{master} = {value!r} is not a power in mW")
    return {master: float(value) for master, value in macro_mw.items()}


def limits_clock_period_ns(path, name="clk"):
    """The period of a clock of the func mode in a limits file, in ns."""
    with open(path, "rb") as file:
        limits = tomllib.load(file)
    for clock in limits.get("timing", {}).get("clock", []):
        if clock.get("name") == name and "func" in clock.get("modes", []):
            return float(clock["period_ns"])
    raise ShareError(f"{path} gives no period for clock {name} in the func mode")


def table_text(rows, source):
    """The share table as text: rows of (share, mW, estimate, what)."""
    total = dict((name, mw) for name, mw, _, _ in rows)["total"]
    lines = [f"power at TT, {source}", f"{'share':18} {'mW':>9} {'of total':>9}  note"]
    for name, mw, estimate, what in rows:
        mark = " (estimate)" if estimate else ""
        lines.append(f"{name:18} {mw:9.2f} {100 * mw / total:8.1f}%  {what}{mark}")
    return "\n".join(lines)


def write_tsv(path, rows, source):
    total = dict((name, mw) for name, mw, _, _ in rows)["total"]
    with open(path, "w") as file:
        file.write(f"# power at TT, {source}\n")
        file.write("share\tmw\tpercent\testimate\tnote\n")
        for name, mw, estimate, what in rows:
            file.write(f"{name}\t{mw:.3f}\t{100 * mw / total:.2f}\t{'yes' if estimate else 'no'}\t{what}\n")


# Liberty: only what the macros' files need, groups, simple and complex attributes


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for token in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield token.group(0)


def parse_liberty(path):
    """A tree of groups: {'type', 'args', 'attrs': {name: [values]}, 'groups': [...]}."""
    try:
        with open(path) as file:
            tokens = list(liberty_tokens(file.read()))
    except OSError as error:
        raise ShareError(f"cannot read {path}: {error}")
    position = 0

    def arguments():
        nonlocal position
        if tokens[position] != "(":
            raise ShareError(f"{path}: expected '(' at token {position}, found {tokens[position]!r}")
        position += 1
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def group(kind, args):
        nonlocal position
        node = {"type": kind, "args": args, "attrs": {}, "groups": []}
        while True:
            if position >= len(tokens):
                raise ShareError(f"{path}: the group {kind}({', '.join(args)}) is not closed")
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                position += 1
                value = tokens[position].strip('"')
                position += 1
                if tokens[position] == ";":
                    position += 1
                node["attrs"].setdefault(name, []).append(value)
            elif tokens[position] == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attrs"].setdefault(name, []).append(values)
            else:
                raise ShareError(f"{path}: cannot parse near {name!r} {tokens[position]!r}")

    try:
        if tokens[0] != "library":
            raise ShareError(f"{path} does not start with a library group")
        position = 1
        args = arguments()
        if tokens[position] != "{":
            raise ShareError(f"{path}: the library group has no body")
        position += 1
        return group("library", args)
    except IndexError:
        raise ShareError(f"{path} ends inside a group")


def unit_value(text, units, what, path):
    found = re.fullmatch(r"\s*([0-9.eE+-]+)\s*([A-Za-z]+)\s*", text)
    if not found or found[2].lower() not in units:
        raise ShareError(f"{path}: cannot read the {what} {text!r}")
    return float(found[1]) * units[found[2].lower()]


def table_energy(group, path, where):
    """The energy per edge of an internal_power group, mean of rise and fall, in Liberty units."""
    energies = []
    for kind in ("rise_power", "fall_power"):
        tables = [table for table in group["groups"] if table["type"] == kind]
        if len(tables) != 1:
            raise ShareError(f"{path}: {where} has {len(tables)} {kind} tables")
        values = [float(value) for row in tables[0]["attrs"].get("values", [[]])[0] for value in row.split(",")]
        if not values:
            raise ShareError(f"{path}: {where} {kind} has no values")
        if max(values) - min(values) > 1e-12 * max(1.0, abs(max(values))):
            raise ShareError(f"{path}: {where} {kind} depends on slew ({values}); the slew is not known here")
        energies.append(values[0])
    return sum(energies) / 2


def macro_views(power_dir):
    """The views of the macro Liberty that a sign-off's power run read (power/macro*.lib)."""
    paths = sorted(glob.glob(os.path.join(power_dir, "macro*.lib")))
    if not paths:
        raise ShareError(f"no macro Liberty (macro*.lib) in {power_dir}")
    return liberty_views(paths)


def liberty_views(paths):
    """{cell: {'clock': {pin: J}, 'scalar': {pin: J}, 'bus': {bus: (J, width)}}}: energy per edge of
    each input pin, the mean of rise_power and fall_power in joules, of macro Liberty files."""
    views = {}
    for path in paths:
        library = parse_liberty(path)
        volt = unit_value(library["attrs"].get("voltage_unit", [""])[0], {"v": 1.0, "mv": 1e-3}, "voltage_unit", path)
        load = library["attrs"].get("capacitive_load_unit")
        if not load or len(load[0]) != 2:
            raise ShareError(f"{path} has no capacitive_load_unit")
        farads = {"ff": 1e-15, "pf": 1e-12}
        if load[0][1].lower() not in farads:
            raise ShareError(f"{path}: capacitive_load_unit {load[0]} is neither ff nor pf")
        energy_unit = volt * volt * float(load[0][0]) * farads[load[0][1].lower()]
        bus_widths = {}
        for kind in library["groups"]:
            if kind["type"] == "type":
                width = kind["attrs"].get("bit_width")
                if not width:
                    raise ShareError(f"{path}: type {kind['args']} has no bit_width")
                bus_widths[kind["args"][0]] = int(width[0])
        cells = [group for group in library["groups"] if group["type"] == "cell"]
        if not cells:
            raise ShareError(f"{path} has no cell")
        for cell in cells:
            name = cell["args"][0]
            view = {"clock": {}, "scalar": {}, "bus": {}, "library": path}
            for pin in cell["groups"]:
                if pin["type"] not in ("pin", "bus") or pin["attrs"].get("direction", [""])[0] != "input":
                    continue
                powers = [group for group in pin["groups"] if group["type"] == "internal_power"]
                where = f"{name} {pin['type']} {pin['args'][0]}"
                if not powers:
                    continue
                # several groups under 'when' conditions (wd_in: we_in and its complement) weigh their
                # energies by the conditions' duties, which add up to one, so equal energies are the energy
                energies = {table_energy(group, path, where) for group in powers}
                if len(energies) != 1 or (len(powers) > 1 and any("when" not in group["attrs"] for group in powers)):
                    raise ShareError(f"{path}: {where} has internal_power groups of energies {sorted(energies)} "
                                     "that this script cannot weigh")
                energy = energies.pop() * energy_unit
                if pin["type"] == "bus":
                    bus_type = pin["attrs"].get("bus_type", [""])[0]
                    if bus_type not in bus_widths:
                        raise ShareError(f"{path}: {where} has an unknown bus_type {bus_type!r}")
                    view["bus"][pin["args"][0]] = (energy, bus_widths[bus_type])
                elif pin["attrs"].get("clock", ["false"])[0] == "true":
                    view["clock"][pin["args"][0]] = energy
                else:
                    view["scalar"][pin["args"][0]] = energy
            if len(view["clock"]) != 1:
                raise ShareError(f"{path}: cell {name} has {len(view['clock'])} clock pins with internal power, not one")
            views[name] = view
    return views


def read_activity(path, prefixes):
    """Densities (per second) of the pins whose name starts with one of the prefixes."""
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    found = {}
    applied = False
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                if line.startswith('set "::so::activity('):
                    match = pattern.match(line.rstrip("\n"))
                    if not match:
                        raise ShareError(f"{path}:{number}: cannot parse {line.strip()[:120]!r}")
                    name = match[1].replace("\\", "")
                    if name.rsplit(".", 1)[0] in prefixes:
                        try:
                            density, duty = float(match[2]), float(match[3])
                        except ValueError:
                            raise ShareError(f"{path}:{number}: cannot parse {line.strip()[:120]!r}")
                        if density < 0 or not 0 <= duty <= 1:
                            raise ShareError(f"{path}:{number}: density {density} or duty {duty} out of range")
                        found[name] = density
                elif "sta::set_power_pin_activity" in line:
                    applied = True
    except OSError as error:
        raise ShareError(f"cannot read the activity {path}: {error}")
    if not applied:
        raise ShareError(f"{path} never applies its activities (sta::set_power_pin_activity): cut short?")
    return found


def read_groups(path):
    clock, sequential = set(), set()
    finished = False
    try:
        with open(path) as file:
            for line in file:
                if line.startswith("GROUP clock "):
                    clock.add(line[len("GROUP clock "):].rstrip("\n"))
                elif line.startswith("GROUP sequential "):
                    sequential.add(line[len("GROUP sequential "):].rstrip("\n"))
                elif line.startswith("GROUP "):
                    raise ShareError(f"{path}: unknown group line {line.strip()!r}")
                elif line.strip() == "SCRIPT FINISHED":
                    finished = True
    except OSError as error:
        raise ShareError(f"cannot read the clock groups {path}: {error}")
    if not finished:
        raise ShareError(f"{path} does not end with SCRIPT FINISHED")
    if not clock or not sequential:
        raise ShareError(f"{path} lists {len(clock)} clock and {len(sequential)} sequential cells")
    return clock, sequential


def read_instances(path):
    rows = []
    try:
        with open(path, newline="") as file:
            reader = csv.reader(file, delimiter="\t", quoting=csv.QUOTE_NONE)
            header = next(reader, None)
            expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
            if header != expected:
                raise ShareError(f"{path}: header {header} is not {expected}")
            for number, row in enumerate(reader, 2):
                if len(row) != 6:
                    raise ShareError(f"{path}:{number}: {len(row)} fields, not 6: {row[:3]}")
                try:
                    internal, switching, leakage, total = (float(value) for value in row[2:])
                except ValueError:
                    raise ShareError(f"{path}:{number}: cannot parse the powers {row[2:]}")
                if not all(math.isfinite(value) and value >= 0 for value in (internal, switching, leakage, total)):
                    raise ShareError(f"{path}:{number}: power out of range {row[2:]}")
                if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * total:
                    raise ShareError(f"{path}:{number}: total {total} is not the sum of its parts")
                rows.append((row[0], row[1], internal, switching, leakage))
    except OSError as error:
        raise ShareError(f"cannot read the instance powers {path}: {error}")
    if not rows:
        raise ShareError(f"{path} has no instance rows")
    return rows


def report_figures(path, names):
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        raise ShareError(f"cannot read {path}: {error}")
    except json.JSONDecodeError as error:
        raise ShareError(f"cannot parse {path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ShareError(f"{path} has no figures")
    values = {}
    for name in names:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise ShareError(f"{path} has no figure {name} (found {value!r})")
        values[name] = float(value)
    return report, values


def shares(signoff, limits_path):
    """The share rows of a sign-off folder, and lines of detail."""
    power_dir = os.path.join(signoff, "power")
    macro_mw = read_limits(limits_path)
    report, figures = report_figures(os.path.join(signoff, "report.json"), (
        "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
        "sequential_power_mw", "combinational_power_mw", "macro_power_mw"))
    path = os.path.join(power_dir, "power.log")
    try:
        with open(path) as file:
            finished = "SCRIPT FINISHED" in (line.strip() for line in file)
    except OSError as error:
        raise ShareError(f"cannot read {path}: {error}")
    if not finished:
        raise ShareError(f"{path} does not say SCRIPT FINISHED: the power run did not end")
    views = macro_views(power_dir)
    clock_cells, sequential_cells = read_groups(os.path.join(power_dir, "clocks.log"))
    instances = read_instances(os.path.join(power_dir, "instances.tsv"))
    names = {row[0] for row in instances}
    for group, members in (("clock", clock_cells), ("sequential", sequential_cells)):
        missing = members - names
        if missing:
            raise ShareError(f"{len(missing)} cells of the {group} group are not in instances.tsv, "
                             f"such as {sorted(missing)[0]}")

    macros = [row for row in instances if row[1] in views]
    if not macros:
        raise ShareError(f"instances.tsv holds no instance of the macros {sorted(views)}")
    unknown = sorted({row[1] for row in macros} - set(macro_mw))
    if unknown:
        raise ShareError(f"{limits_path} gives no macro_mw for {', '.join(unknown)}")
    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"), {row[0] for row in macros})

    sums = dict.fromkeys(("adder", "clock_pins", "other_pins", "clock_tree", "registers", "logic", "leakage"), 0.0)
    internal = switching = leakage = 0.0
    macro_total = 0.0
    explained = bus_uncounted = 0.0
    details = []
    counts = {}
    for instance, cell, cell_internal, cell_switching, cell_leakage in instances:
        internal += cell_internal
        switching += cell_switching
        leakage += cell_leakage
        sums["leakage"] += cell_leakage
        if cell in views:
            view = views[cell]
            (clock_pin, clock_energy), = view["clock"].items()
            density = activity.get(f"{instance}.{clock_pin}")
            if density is None:
                raise ShareError(f"the activity gives no density for {instance}.{clock_pin}")
            clock_w = clock_energy * density
            if clock_w > cell_internal * (1 + 1e-6) + 1e-12:
                raise ShareError(f"{instance}: the clock pin's {clock_w * 1e3:.4f} mW exceed the macro's "
                                 f"internal {cell_internal * 1e3:.4f} mW")
            scalar_w = 0.0
            for pin, energy in view["scalar"].items():
                pin_density = activity.get(f"{instance}.{pin}")
                if pin_density is None:
                    raise ShareError(f"the activity gives no density for {instance}.{pin}")
                scalar_w += energy * pin_density
            for bus, (energy, width) in view["bus"].items():
                for bit in range(width):
                    bit_density = activity.get(f"{instance}.{bus}[{bit}]")
                    if bit_density is None:
                        raise ShareError(f"the activity gives no density for {instance}.{bus}[{bit}]")
                    bus_uncounted += energy * bit_density
            explained += clock_w + scalar_w
            sums["clock_pins"] += clock_w
            sums["other_pins"] += cell_internal - clock_w + cell_switching
            sums["adder"] += macro_mw[cell] * 1e-3
            macro_total += cell_internal + cell_switching + cell_leakage
            counts[cell] = counts.get(cell, 0) + 1
            details.append((cell, clock_energy, density, clock_w))
        elif instance in clock_cells:
            sums["clock_tree"] += cell_internal + cell_switching
            counts["clock tree"] = counts.get("clock tree", 0) + 1
        elif instance in sequential_cells:
            sums["registers"] += cell_internal + cell_switching
            counts["registers"] = counts.get("registers", 0) + 1
        else:
            sums["logic"] += cell_internal + cell_switching
            counts["logic"] = counts.get("logic", 0) + 1

    mw = {key: value * 1e3 for key, value in sums.items()}
    total = sum(mw.values())
    rows = [
        ("macro_adder", mw["adder"], False, SHARES[0][1]),
        ("macro_clock_pins", mw["clock_pins"], True, SHARES[1][1]),
        ("macro_other_pins", mw["other_pins"], True, SHARES[2][1]),
        ("clock_tree", mw["clock_tree"], False, SHARES[3][1]),
        ("registers", mw["registers"], False, SHARES[4][1]),
        ("logic", mw["logic"], False, SHARES[5][1]),
        ("leakage", mw["leakage"], True, SHARES[6][1]),
        ("total", total, True, SHARES[7][1]),
    ]

    # the sign-off's own groups hold the leakage of their cells; these must agree with the shares
    # the macros' figure first, since a miss there tells that the limits are not the run's
    checks = [
        ("macro_power_mw", macro_total * 1e3 + mw["adder"]),
        ("power_mw", total),
        ("internal_power_mw", internal * 1e3),
        ("switching_power_mw", switching * 1e3),
        ("leakage_power_mw", leakage * 1e3),
    ]
    group_leakage = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0}
    for instance, cell, _, _, cell_leakage in instances:
        if cell in views:
            continue
        key = "clock" if instance in clock_cells else "sequential" if instance in sequential_cells else "combinational"
        group_leakage[key] += cell_leakage * 1e3
    checks += [
        ("clock_power_mw", mw["clock_tree"] + group_leakage["clock"]),
        ("sequential_power_mw", mw["registers"] + group_leakage["sequential"]),
        ("combinational_power_mw", mw["logic"] + group_leakage["combinational"]),
    ]
    lines = []
    for name, value in checks:
        lines.append(f"check {name}: shares {value:.3f} mW, report.json {figures[name]:.3f} mW")
        if abs(value - figures[name]) > TOLERANCE_MW:
            if name == "macro_power_mw":
                raise ShareError(f"report.json's macro_power_mw is {figures[name]:.3f} mW, the macros' rows and "
                                 f"the adder of {limits_path} give {value:.3f} mW: the limits are not those of the run")
            raise ShareError(f"the shares give {value:.3f} mW where report.json's {name} is {figures[name]:.3f} mW")

    energies = sorted({(cell, energy) for cell, energy, _, _ in details})
    densities = [density for _, _, density, _ in details]
    lines.append("macros: " + ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items()) if cell in views))
    lines.append("macro clock pin energy per edge (mean of rise and fall): "
                 + ", ".join(f"{cell} {energy * 1e12:.4g} pJ" for cell, energy in energies))
    lines.append(f"macro clock pin density: {min(densities):.5g} to {max(densities):.5g} per second "
                 f"({min(densities) / 2e9:.4g} to {max(densities) / 2e9:.4g} GHz of full cycles)")
    macro_internal = sum(row[2] for row in macros)
    lines.append(f"macro internal {macro_internal * 1e3:.4f} mW, of which clock and scalar input pins by the "
                 f"Liberty and activity {explained * 1e3:.4f} mW (difference {abs(macro_internal - explained) * 1e3:.5f} mW)")
    lines.append(f"not counted by the sign-off: the bus inputs (addr_in, wd_in) at their Liberty energy would add "
                 f"{bus_uncounted * 1e3:.2f} mW (not in any share)")
    lines.append("cells: " + ", ".join(f"{counts.get(key, 0)} {key}" for key in ("clock tree", "registers", "logic")))
    return rows, lines, report.get("name", "?")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--signoff", required=True, help="sign-off output folder (report.json, power/, activity/)")
    parser.add_argument("--limits", required=True, help="the locked limits file with [power] macro_mw")
    parser.add_argument("--out", help="write the table as TSV")
    arguments = parser.parse_args(argv)
    try:
        rows, lines, name = shares(arguments.signoff, arguments.limits)
    except ShareError as error:
        fail(str(error))
    source = f"sign-off {name} in {arguments.signoff}, macro adder of {arguments.limits}"
    print(table_text(rows, source))
    for line in lines:
        print(line)
    if arguments.out:
        write_tsv(arguments.out, rows, source)
        print(f"table: {arguments.out}")
    total = rows[-1][1]
    print(f"PASS power_shares: the shares add up to {total:.2f} mW, report.json's power_mw within {TOLERANCE_MW} mW")
    print("1 passed, 0 failed")


if __name__ == "__main__":
    main(sys.argv[1:])
