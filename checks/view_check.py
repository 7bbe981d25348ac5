import argparse
import hashlib
import os
import re
import sys

import sessions

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True, help="hand-off folder")
parser.add_argument("--design", default="lillebaelt_oc")
parser.add_argument("--work", required=True, help="folder for the wrapper, the sessions' logs and reports, and the results")
parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"], choices=["ss", "tt", "ff"])
parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
parser.add_argument("--parts", nargs="+", default=["layout", "blackbox", "flat"], choices=["layout", "blackbox", "flat"])
parser.add_argument("--above", type=float, default=5.0, help="ps that the model's slack of a port group may exceed the flat one")
parser.add_argument("--below", type=float, default=30.0, help="ps that it may fall short. Both bounds hold against flat "
                    "timing without clock reconvergence pessimism removal, which a cell model cannot hold")
parser.add_argument("--runner", default=sessions.RUNNER, help="command that runs a Tcl script of OpenROAD commands")
parser.add_argument("--timeout", type=int, default=900, help="seconds for each session")
arguments = parser.parse_args()

GRADES = ["ss", "tt", "ff"]
CORNER = {"ss": "SS", "tt": "TT", "ff": "FF"}
GROUPS = [("request", "input"), ("request", "output"), ("writeback", "input"), ("writeback", "output"),
          ("feed", "input"), ("feed", "output"), ("ahb", "input"), ("ahb", "output"),
          ("scan", "input"), ("scan", "output"), ("reset", "input")]

design = arguments.design
handoff = os.path.abspath(arguments.handoff)
work = os.path.abspath(arguments.work)
os.makedirs(work, exist_ok=True)
verdicts = []


def verdict(status, name, text):
    verdicts.append((status, name, text))
    print(f"{status} {name}: {text}", flush=True)


def view(name):
    return os.path.join(handoff, name)


# every view present, and each as its checksum says
expected = [f"{design}.odb", f"{design}.def", f"{design}.gds", f"{design}.v", f"{design}_physical.v",
            f"{design}.lef", "func.sdc", "shift.sdc", "scan_chains.txt"]
for grade in GRADES:
    expected += [f"{design}_{grade}.lib", f"{design}_{grade}.spef", f"{design}_{grade}_clocks.tsv"]
missing = [name for name in expected if not os.path.isfile(view(name)) or os.path.getsize(view(name)) == 0]
if missing:
    verdict("FAIL", "view_files", f"missing or empty in {handoff}: {', '.join(missing)}")
else:
    verdict("PASS", "view_files", f"{len(expected)} views in {handoff}")

sums = {}
try:
    with open(view("SHA256SUMS")) as listing:
        for line in listing:
            digest, name = line.split()
            sums[name] = digest
except (OSError, ValueError) as error:
    verdict("FAIL", "view_checksums", f"cannot read SHA256SUMS: {error}")
else:
    wrong = []
    for name in expected:
        if name not in sums:
            wrong.append(f"{name} unlisted")
        elif name not in missing:
            digest = hashlib.sha256()
            with open(view(name), "rb") as content:
                for block in iter(lambda: content.read(1 << 22), b""):
                    digest.update(block)
            if digest.hexdigest() != sums[name]:
                wrong.append(f"{name} differs")
    if wrong:
        verdict("FAIL", "view_checksums", ", ".join(wrong))
    else:
        verdict("PASS", "view_checksums", f"{len(expected) - len(missing)} present files match SHA256SUMS")


def usable(*names):
    return not any(name in missing for name in names)


def run_session(script, env, stem):
    output = os.path.join(work, f"{stem}.txt")
    log_path = os.path.join(work, f"{stem}.log")
    if os.path.exists(output):
        os.remove(output)
    env = {"VIEW_OUTPUT": output, "VIEW_REPORT": os.path.join(work, f"{stem}.rpt"), **env}
    session = sessions.start(arguments.runner, script, env, log_path)
    seconds = sessions.finish(session, stem, log_path, arguments.timeout)
    if not os.path.isfile(output):
        raise sessions.SessionError(f"{stem} wrote no {output}")
    with open(output) as text:
        lines = [line.split() for line in text if line.strip()]
    if not lines or lines[-1] != ["end"]:
        raise sessions.SessionError(f"{output} stops before its end line")
    return lines, seconds


def slack(word):
    return None if word == "none" else float(word)


def read_results(lines, stem, flat):
    """Worst slacks and port groups of a timing session; a missing or unreadable line raises."""
    found = {"groups": {}, "plain": {}}
    for fields in lines[1:-1]:
        try:
            if fields[0] == "worst" and len(fields) == 5:
                found["worst"] = (slack(fields[2]), slack(fields[4]))
            elif fields[0] in ("group", "plain") and len(fields) == 10 and (fields[1], fields[2]) in GROUPS:
                found[{"group": "groups", "plain": "plain"}[fields[0]]][(fields[1], fields[2])] = \
                    (slack(fields[5]), slack(fields[7]), slack(fields[9]))
            elif fields[0] == "annotation" and len(fields) == 7:
                found["annotation"] = (int(fields[2]), int(fields[4]))
                found["open_outputs"] = int(fields[6])
            elif fields[0] == "clock" and len(fields) == 8:
                found.setdefault("clocks", {})[fields[1]] = {key: float(value) for key, value in zip(fields[2::2], fields[3::2])}
            else:
                raise ValueError
        except ValueError:
            raise sessions.SessionError(f"{stem}: cannot read the line '{' '.join(fields)}'")
    sections = ["worst"] + (["annotation", "clocks"] if flat else [])
    absent = [name for name in sections if name not in found]
    absent += [f"{group} {direction}" for group, direction in GROUPS if (group, direction) not in found["groups"]]
    if flat:
        absent += [f"{group} {direction} without CRPR" for group, direction in GROUPS if (group, direction) not in found["plain"]]
    if absent:
        raise sessions.SessionError(f"{stem} has no {', '.join(absent)}")
    return found


# layout: database, DEF, abstract, physical netlist, GDS and scan chains agree on the block
if "layout" in arguments.parts:
    if not usable(f"{design}.odb", f"{design}.def", f"{design}.lef", f"{design}_physical.v", f"{design}.gds", "scan_chains.txt"):
        verdict("FAIL", "view_layout", "a layout view is missing")
    else:
        try:
            lines, seconds = run_session("checks/view_layout.tcl", {"VIEW_ODB": view(f"{design}.odb")}, "layout")
            database = {fields[0]: fields[1:] for fields in lines[1:-1]}
            components = None
            placed = set()
            with open(view(f"{design}.def")) as layout:
                for line in layout:
                    if components is None:
                        components = re.match(r"COMPONENTS (\d+) ;", line)
                    elif line.startswith("    - "):
                        placed.add(line.split()[1])
                    elif line.startswith("END COMPONENTS"):
                        break
            chains = {}
            with open(view("scan_chains.txt")) as listing:
                for number, line in enumerate(listing, 1):
                    fields = line.split()
                    if len(fields) != 4 or fields[2] not in ("clk", "hclk") or fields[3] not in ("flop", "lockup"):
                        raise ValueError(f"scan_chains.txt line {number} is not a chain element: {line.strip()}")
                    chains.setdefault(fields[0], []).append(fields[1])
            with open(view(f"{design}.lef")) as abstract:
                size = re.search(rf"MACRO {design}\b.*?SIZE ([\d.]+) BY ([\d.]+) ;", abstract.read(), re.S)
            if not size:
                raise ValueError(f"{design}.lef gives no size for {design}")
            instances = 0
            instance = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
            with open(view(f"{design}_physical.v")) as netlist:
                for line in netlist:
                    if instance.match(line) and not line.lstrip().startswith(("module", "input", "output", "wire", "assign")):
                        instances += 1
            import klayout.db
            stream = klayout.db.Layout()
            stream.read(view(f"{design}.gds"))
            tops = [cell.name for cell in stream.top_cells()]
            box = stream.cell(design).dbbox() if stream.has_cell(design) else None
            problems = []
            if database.get("block") != [design]:
                problems.append(f"the database holds {database.get('block')}")
            if not components or database.get("instances") != [components[1]] or instances != int(components[1]):
                problems.append(f"instances: database {database.get('instances')}, DEF {components and components[1]}, "
                                f"physical netlist {instances}")
            if [float(value) for value in database.get("die", [])] != [float(size[1]), float(size[2])]:
                problems.append(f"die {database.get('die')} against the LEF's {size[1]} x {size[2]}")
            unplaced = [name for elements in chains.values() for name in elements if name not in placed]
            if sorted(chains) != sorted(str(index) for index in range(16)) or unplaced:
                problems.append(f"scan chains {sorted(chains, key=int)}, {len(unplaced)} elements not in the DEF "
                                f"(first {unplaced[:2]})")
            if tops != [design] or box is None or abs(box.width() - float(size[1])) > 1 or abs(box.height() - float(size[2])) > 1:
                problems.append(f"the GDS's top cells are {tops}, {box} against the LEF's size")
            if problems:
                verdict("FAIL", "view_layout", "; ".join(problems))
            else:
                verdict("PASS", "view_layout", f"{instances} instances in the database, DEF and physical netlist, "
                        f"die {size[1]} x {size[2]} um in the database and LEF, GDS {box.width():.3f} x {box.height():.3f} um, "
                        f"16 scan chains of {sum(map(len, chains.values()))} placed elements ({seconds:.0f} s)")
        except (sessions.SessionError, OSError, RuntimeError, ValueError) as error:
            verdict("FAIL", "view_layout", str(error))
        except ImportError as error:
            verdict("FAIL", "view_layout", f"no KLayout module to read the GDS: {error}")


# flat: netlist, parasitics of the corner and the mode's constraints
results = {}
if "flat" in arguments.parts:
    for grade in arguments.corners:
        for mode in arguments.modes:
            name = f"view_flat_{mode}_{grade}"
            if not usable(f"{design}.v", f"{design}_{grade}.spef", f"{mode}.sdc"):
                verdict("FAIL", name, "the netlist, parasitics or constraints are missing")
                continue
            env = {"VIEW_TOP": design, "VIEW_NETLIST": view(f"{design}.v"), "VIEW_SPEF": view(f"{design}_{grade}.spef"),
                   "VIEW_SDC": view(f"{mode}.sdc"), "VIEW_MODE": mode, "VIEW_CORNER": CORNER[grade]}
            try:
                lines, seconds = run_session("checks/view_flat.tcl", env, f"flat_{mode}_{grade}")
                found = read_results(lines, f"flat_{mode}_{grade}", flat=True)
            except (sessions.SessionError, OSError) as error:
                verdict("FAIL", name, str(error))
                continue
            results[("flat", mode, grade)] = found
            unannotated, partial = found["annotation"]
            if unannotated or partial:
                verdict("FAIL", name, f"{unannotated} drivers without parasitics and {partial} with part of them")
            else:
                verdict("PASS", name, f"every driver annotated ({found['open_outputs']} open outputs apart), every port group timed ({seconds:.0f} s)")


# black box: the abstract's pins, a wrapper around the block cell and the budgets moved to its pins
def lef_pins(path):
    with open(path) as abstract:
        text = abstract.read()
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        if use and use[1] in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        pins[name] = direction[1].lower() if direction else "none"
    return pins


def liberty_pins(path):
    with open(path) as library:
        text = library.read()
    return dict(re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text))


def write_wrapper(pins, path):
    buses = {}
    for name, direction in pins.items():
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (bus[1], int(bus[2])) if bus else (name, None)
        buses.setdefault(base, [direction, []])[1].append(index)
    lines = [f"module {design}_wrapper ({', '.join(buses)});"]
    for base, (direction, indices) in buses.items():
        if None in indices:
            if len(indices) > 1:
                raise ValueError(f"{base} is both a pin and a bus")
            lines.append(f"  {direction} {base};")
        else:
            if sorted(indices) != list(range(min(indices), max(indices) + 1)):
                raise ValueError(f"bus {base} has gaps")
            lines.append(f"  {direction} [{max(indices)}:{min(indices)}] {base};")
    connections = ",\n    ".join(f".{base}({base})" for base in buses)
    lines += [f"  {design} u_block (\n    {connections});", "endmodule"]
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")


def sdc_commands(text):
    """(line number, command) pairs, with a command that spans lines by braces or a backslash joined."""
    commands = []
    pending, start = "", 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        pending += line + "\n"
        if pending.endswith("\\\n") or pending.count("{") > pending.count("}"):
            continue
        commands.append((start, pending.replace("\\\n", " ").rstrip()))
        pending = ""
    if pending:
        raise ValueError(f"line {start} opens a command that does not end")
    return commands


def write_wrapper_sdc(source, references, path):
    """The func constraints around the block cell. A budget counts from its reference register's clock
    arrival, late for an input and early for an output (the other way round for hold), which the cell's
    arcs already hold, so inputs gain that arrival and outputs lose it. The cell's checks hold the derates,
    its clock-to-output arcs take the global ones, and the macro derates stay inside."""
    with open(source) as constraints:
        commands = sdc_commands(constraints.read())
    clocks = {}
    written = []
    for number, line in commands:
        words = line.split()
        if words[0] == "if" and re.fullmatch(r'if \{.*\} \{\s*error "[^"\n]*"\s*\}', line, re.S):
            written.append(line)
        elif words[0] == "set" and len(words) == 3 and not words[2].startswith("["):
            written.append(line)
        elif words[0] in ("create_clock", "set_clock_uncertainty", "set_case_analysis", "set_driving_cell", "set_load"):
            written.append(line)
        elif words[0] == "set_timing_derate":
            if "get_lib_cells" not in line and "get_cells" not in line:
                written.append(line)
        elif words[0] == "source" and len(words) == 2 and words[1].endswith("/sdc.tcl"):
            continue
        elif words[0] == "set" and len(words) == 4 and words[2] == "[at_mean_arrival" and words[3].endswith("]"):
            clocks[words[1]] = words[3][:-1]
        elif words[0] in ("set_input_delay", "set_output_delay") and len(words) >= 5 and words[1].startswith("{*}$") \
                and words[2] in ("-max", "-min"):
            clock = clocks.get(words[1][4:])
            if clock not in references:
                raise ValueError(f"{source} line {number}: no reference arrival for '{words[1]}'")
            late = (words[0] == "set_input_delay") == (words[2] == "-max")
            arrival = references[clock]["late" if late else "early"]
            value = float(words[3]) + (arrival if words[0] == "set_input_delay" else -arrival)
            written.append(f"{words[0]} -clock {clock} {words[2]} {value:.1f} {' '.join(words[4:])}")
        elif words[0] in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path") \
                and "get_pins" not in line and "get_cells" not in line:
            written.append(line)
        else:
            raise ValueError(f"{source} line {number} cannot be carried to the block cell: {line.strip()}")
    with open(path, "w") as constraints:
        constraints.write("\n".join(written) + "\n")


lef = None
if "blackbox" in arguments.parts:
    if usable(f"{design}.lef"):
        try:
            lef = lef_pins(view(f"{design}.lef"))
            write_wrapper(lef, os.path.join(work, "wrapper.v"))
        except (OSError, ValueError) as error:
            verdict("FAIL", "view_lef", str(error))
            lef = None
    for grade in arguments.corners:
        name = f"view_blackbox_{grade}"
        flat = results.get(("flat", "func", grade))
        if lef is None or not usable(f"{design}_{grade}.lib", "func.sdc"):
            verdict("FAIL", name, "the LEF, Liberty or func constraints are missing or unreadable")
            continue
        if not flat:
            verdict("FAIL", name, "no flat func session of the corner gave the budgets' reference arrival")
            continue
        problems = []
        library = liberty_pins(view(f"{design}_{grade}.lib"))
        if library != lef:
            only_lef = sorted(set(lef) - set(library))
            only_lib = sorted(set(library) - set(lef))
            turned = sorted(pin for pin in set(lef) & set(library) if lef[pin] != library[pin])
            problems.append(f"pins differ from the LEF's: {len(only_lef)} only in the LEF (first {only_lef[:3]}), "
                            f"{len(only_lib)} only in the Liberty, {len(turned)} of another direction")
        try:
            sdc = os.path.join(work, f"wrapper_{grade}.sdc")
            write_wrapper_sdc(view("func.sdc"), flat["clocks"], sdc)
            env = {"VIEW_TOP": f"{design}_wrapper", "VIEW_LEF": view(f"{design}.lef"),
                   "VIEW_LIBERTY": view(f"{design}_{grade}.lib"), "VIEW_WRAPPER": os.path.join(work, "wrapper.v"),
                   "VIEW_WRAPPER_SDC": sdc, "VIEW_CORNER": CORNER[grade]}
            lines, seconds = run_session("checks/view_blackbox.tcl", env, f"blackbox_{grade}")
            results[("blackbox", "func", grade)] = read_results(lines, f"blackbox_{grade}", flat=False)
        except (sessions.SessionError, OSError, ValueError) as error:
            problems.append(str(error))
        if problems:
            verdict("FAIL", name, "; ".join(problems))
        else:
            verdict("PASS", name, f"{len(lef)} pins alike in LEF and Liberty, every port group timed ({seconds:.0f} s)")


# clock table of the views
insertion = {}
for grade in arguments.corners:
    path = view(f"{design}_{grade}_clocks.tsv")
    if not usable(f"{design}_{grade}_clocks.tsv"):
        continue
    try:
        with open(path) as table:
            rows = [line.split("\t") for line in table.read().splitlines()]
        if not rows or rows[0] != ["clock", "mean_ps", "earliest_ps", "latest_ps", "sinks"] \
                or sorted(row[0] for row in rows[1:]) != ["clk", "hclk"]:
            raise ValueError("it needs its header and one row each for clk and hclk")
        insertion[grade] = {row[0]: [float(value) for value in row[1:4]] + [int(row[4])] for row in rows[1:]}
        verdict("PASS", f"view_clocks_{grade}", "clk " + ", ".join(f"{label} {value:.1f} ps" for label, value in
                                                                  zip(("mean", "earliest", "latest"), insertion[grade]["clk"])))
    except (OSError, ValueError, IndexError) as error:
        verdict("FAIL", f"view_clocks_{grade}", f"cannot read {path}: {error}")


# model against flat, and the figures
def shown(value):
    return "-" if value is None else f"{value:.1f}"


table = [["corner", "group", "direction", "model_setup_ps", "flat_setup_ps", "model_hold_ps", "flat_hold_ps",
          "shift_setup_ps", "shift_hold_ps", "flat_any_setup_ps", "flat_no_crpr_setup_ps", "flat_no_crpr_hold_ps"]]
for grade in arguments.corners:
    model = results.get(("blackbox", "func", grade))
    flat = results.get(("flat", "func", grade))
    shift = results.get(("flat", "shift", grade))
    if not (model or flat or shift):
        continue
    print(f"\n{CORNER[grade]}: port group slack in ps, the model against the budgets and flat in func mode "
          "(the model is compared with flat without CRPR), flat in shift mode")
    print(f"{'group':18} {'model':>7} {'flat':>7} {'no crpr':>7} {'model':>7} {'flat':>7} {'no crpr':>7} {'shift':>7} {'shift':>7}")
    print(f"{'':18} {'setup':>7} {'setup':>7} {'setup':>7} {'hold':>7} {'hold':>7} {'hold':>7} {'setup':>7} {'hold':>7}")
    differences = []
    for group, direction in GROUPS:
        figures = {label: found[kind][(group, direction)] if found else (None, None, None)
                   for label, kind, found in (("model", "groups", model), ("flat", "groups", flat), ("plain", "plain", flat),
                                              ("shift", "groups", shift))}
        row = [shown(figures["model"][0]), shown(figures["flat"][0]), shown(figures["model"][1]), shown(figures["flat"][1]),
               shown(figures["shift"][0]), shown(figures["shift"][1])]
        table.append([CORNER[grade], group, direction] + row + [shown(figures[label][side])
                                                                 for label, side in (("flat", 2), ("plain", 0), ("plain", 1))])
        printed = row[:2] + [shown(figures["plain"][0])] + row[2:4] + [shown(figures["plain"][1])] + row[4:]
        print(f"{group + ' ' + direction[:-3]:18} " + " ".join(f"{figure:>7}" for figure in printed))
        if model and flat:
            for side, label in ((0, "setup"), (1, "hold")):
                ours, theirs = figures["model"][side], figures["plain"][side]
                if (ours is None) != (theirs is None):
                    differences.append(f"{group} {direction} {label}: model {shown(ours)}, flat without CRPR {shown(theirs)}")
                elif ours is not None and not -arguments.below <= ours - theirs <= arguments.above:
                    differences.append(f"{group} {direction} {label}: model {ours:.1f}, flat without CRPR {theirs:.1f}")
    for label, found in (("model", model), ("flat func", flat), ("flat shift", shift)):
        if found:
            print(f"worst {label}: setup {shown(found['worst'][0])}, hold {shown(found['worst'][1])}")
    if flat:
        bounded = [(value[2], f"{group} {direction}") for (group, direction), value in flat["groups"].items()
                   if value[2] is not None and (value[0] is None or value[2] < value[0])]
        if bounded:
            print(f"worst set_max_delay bound below its clocked paths, flat func: {min(bounded)[0]:.1f} ({min(bounded)[1]})")
        clk = flat["clocks"]["clk"]
        print(f"clk budget reference flat: early {clk['early']:.1f}, late {clk['late']:.1f}, mean {clk['mean']:.1f}"
              + (f"; clock table mean {insertion[grade]['clk'][0]:.1f}" if grade in insertion else ""))
    if model and flat:
        bounds = f"{arguments.above:g} ps above and {arguments.below:g} ps below flat without CRPR"
        if differences:
            verdict("FAIL", f"view_model_{grade}", f"beyond {bounds}: {'; '.join(differences)}")
        else:
            verdict("PASS", f"view_model_{grade}", f"every port group within {bounds}")
    for label, found in (("model", model), ("flat func", flat), ("flat shift", shift)):
        if found and any(value is not None and value < 0 for value in found["worst"]):
            verdict("FLAG", f"view_slack_{grade}", f"{label} has negative slack, which the sign-off judges")

with open(os.path.join(work, "view_check.tsv"), "w") as listing:
    listing.write("\n".join("\t".join(row) for row in table) + "\n")

failed = sum(status == "FAIL" for status, _, _ in verdicts)
passed = sum(status == "PASS" for status, _, _ in verdicts)
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
