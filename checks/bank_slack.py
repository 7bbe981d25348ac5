import argparse
import os
import subprocess

import sessions

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", help="layout DEF, routed or after the clock tree")
parser.add_argument("--spef", help="parasitics of the DEF; without it a routed DEF is extracted first")
parser.add_argument("--work", help="folder for the sessions' logs and the measurement")
parser.add_argument("--measured", help="measurement of an earlier session, judged without running one")
parser.add_argument("--table", required=True, help="reStructuredText file to write")
parser.add_argument("--run", default=os.environ.get("RUN_NAME"), help="name of the run for the table's heading (default: RUN_NAME)")
parser.add_argument("--sdc", help="func mode constraints (default constraints/func.sdc)")
parser.add_argument("--runner", default=sessions.RUNNER, help="command that runs a Tcl script of OpenROAD commands")
sessions.add_part(parser)
parser.add_argument("--pending", default="tb/pending")
parser.add_argument("--timeout", type=int, default=900, help="seconds for each session")
parser.add_argument("--gates", action="store_true",
                    help="also time the enable pins of the macro clock gates, setup at SS and hold at FF")
arguments = parser.parse_args()

BANKS = [("element", index, 4) for index in range(8)] + [("scale", index, 2) for index in range(4)]
HOLD_CORNER = "FF"


def fail(text):
    sessions.fail("bank_slack", text)


def meta_of(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as listing:
        return {fields[1]: " ".join(fields[2:]) for fields in map(str.split, listing)
                if len(fields) >= 3 and fields[0] == "meta"}


# sessions at the slow corner, and with --gates at the fast one for the hold of the gate enables.
# They run one after the other with the same parasitics. The FF session's lines other than its meta
# lines are then appended to the SS measurement, so one file holds both corners and --measured
# takes it as it is. Gate lines name their check and corner.
measured = arguments.measured
seconds = None
if not measured:
    if not arguments.def_file or not arguments.work:
        fail("give --def and --work, or --measured")
    os.makedirs(arguments.work, exist_ok=True)
    measured = os.path.abspath(os.path.join(arguments.work, "bank_slack.tsv"))
    hold_measured = os.path.abspath(os.path.join(arguments.work, f"bank_slack_{HOLD_CORNER}.tsv"))
    corners = [("SS", measured, "bank_slack.log", "read grant gate_setup")]
    if arguments.gates:
        corners.append((HOLD_CORNER, hold_measured, f"bank_slack_{HOLD_CORNER}.log", "gate_hold"))
    for _, output, _, _ in corners:
        if os.path.exists(output):
            os.remove(output)
    try:
        spef, seconds = sessions.parasitics(arguments.runner, arguments.def_file, arguments.spef,
                                            arguments.work, arguments.timeout)
        for corner, output, log_name, paths in corners:
            env = {"CHECK_DEF": os.path.abspath(arguments.def_file), "CHECK_CORNER": corner, "CHECK_OUTPUT": output}
            if arguments.gates:
                env["CHECK_PATHS"] = paths
            if arguments.sdc:
                env["SDC_FILE"] = os.path.abspath(arguments.sdc)
            if spef:
                env["CHECK_SPEF"] = spef
            log_path = os.path.join(arguments.work, log_name)
            session = sessions.start(arguments.runner, "checks/bank_slack.tcl", env, log_path)
            seconds += sessions.finish(session, f"the {corner} session", log_path, arguments.timeout)
    except sessions.SessionError as error:
        fail(str(error))
    if arguments.gates:
        setup_meta = meta_of(measured)
        hold_meta = meta_of(hold_measured)
        for key in ("def", "parasitics"):
            if hold_meta.get(key) != setup_meta.get(key):
                fail(f"the {HOLD_CORNER} session names {key} {hold_meta.get(key)}, the SS session {setup_meta.get(key)}")
        with open(hold_measured) as hold, open(measured, "a") as listing:
            listing.writelines(line for line in hold if not line.startswith("meta "))

# measurement
if not os.path.isfile(measured):
    fail(f"{measured} is missing")
meta = {}
rows = {}
clock_gates = {}
gate_rows = {}
with open(measured) as listing:
    for number, line in enumerate(listing, 1):
        fields = line.split()
        try:
            if fields[0] == "meta" and len(fields) >= 3:
                meta[fields[1]] = " ".join(fields[2:])
            elif fields[0] == "bank" and len(fields) == 6 and fields[5] == "none":
                fail(f"no timed {fields[3]} path for {fields[1]} bank {fields[2]}")
            elif fields[0] == "bank" and len(fields) == 8 and fields[3] in ("read", "grant"):
                _, kind, index, path, macros, slack, start, end = fields
                rows[(kind, int(index), path)] = (int(macros), float(slack), start, end)
            elif arguments.gates and fields[0] == "clock_gate" and len(fields) == 6:
                _, kind, index, macro, driver, master = fields
                gate = (kind, int(index), driver, master)
                if clock_gates.setdefault(macro, gate) != gate:
                    fail(f"{measured} names two clock drivers of {macro}")
            elif arguments.gates and fields[0] == "gate" and len(fields) == 7 and fields[6] == "none":
                _, kind, index, check, corner, gates, _ = fields
                gate_rows[(kind, int(index), check)] = (corner, int(gates), None, None, None)
            elif arguments.gates and fields[0] == "gate" and len(fields) == 9 and fields[3] in ("setup", "hold"):
                _, kind, index, check, corner, gates, slack, start, end = fields
                gate_rows[(kind, int(index), check)] = (corner, int(gates), float(slack), start, end)
            else:
                raise ValueError
        except (ValueError, IndexError):
            if arguments.gates:
                fail(f"{measured} line {number} is not a meta, bank, clock_gate or gate line: {line.strip()}")
            fail(f"{measured} line {number} is not a meta or bank line: {line.strip()}")
for kind, index, macros in BANKS:
    for path in ("read", "grant"):
        if (kind, index, path) not in rows:
            fail(f"{measured} has no {path} path for {kind} bank {index}")
        if rows[(kind, index, path)][0] != macros:
            fail(f"{kind} bank {index} has {rows[(kind, index, path)][0]} macros, not {macros}")
if len(rows) != 2 * len(BANKS):
    fail(f"{measured} names banks beyond element 0 to 7 and scale 0 to 3")
for key in ("def", "parasitics", "corner"):
    if key not in meta:
        fail(f"{measured} does not name its {key}")

# clock gates, one an ICG of its own in front of each macro
gate_checks = [("setup", meta["corner"]), ("hold", HOLD_CORNER)]
if arguments.gates:
    if not clock_gates and not gate_rows:
        fail(f"{measured} holds no clock_gate or gate lines and was not measured with --gates")
    for kind, index, macros in BANKS:
        drivers = {macro: (driver, master) for macro, (gate_kind, gate_index, driver, master) in clock_gates.items()
                   if (gate_kind, gate_index) == (kind, index)}
        if len(drivers) != macros:
            fail(f"{measured} names the clock drivers of {len(drivers)} macros of {kind} bank {index}, not {macros}")
        for macro, (driver, master) in sorted(drivers.items()):
            if driver == "none":
                fail(f"the clk net of {macro} has no single driver")
            if not master.startswith("ICG") or not driver.endswith("/GCLK"):
                fail(f"{macro} is clocked by {driver} of {master}, not by a clock gate")
        gates = {driver.rsplit("/", 1)[0] for driver, _ in drivers.values()}
        if len(gates) != macros:
            fail(f"{kind} bank {index} has {len(gates)} clock gates for its {macros} macros")
        for check, corner in gate_checks:
            if (kind, index, check) not in gate_rows:
                fail(f"{measured} has no gate enable {check} path for {kind} bank {index}")
            found_corner, found_gates, slack, _, _ = gate_rows[(kind, index, check)]
            if found_corner != corner:
                fail(f"the gate enable {check} path of {kind} bank {index} is timed at {found_corner}, not {corner}")
            if found_gates != macros:
                fail(f"the gate enable {check} path of {kind} bank {index} ends at {found_gates} gates, not {macros}")
            if slack is None:
                fail(f"no timed gate enable {check} path for {kind} bank {index}")
    if len(clock_gates) != sum(macros for _, _, macros in BANKS) or len(gate_rows) != 2 * len(BANKS):
        fail(f"{measured} names gates beyond those of element banks 0 to 7 and scale banks 0 to 3")

# table, named by run and commit rather than by the layout's path
try:
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=sessions.ROOT,
                            capture_output=True, text=True, check=True).stdout.strip()
except (OSError, subprocess.CalledProcessError):
    commit = "unknown"
if arguments.run:
    run = f"run {arguments.run} at commit {commit}"
else:
    run = f"an unnamed run's {os.path.basename(meta['def'])} at commit {commit}"
header = ["bank", "read ps", "worst read path ends at", "grant ps", "worst grant path starts at"]
body = []
for kind, index, _ in BANKS:
    _, read, _, read_end = rows[(kind, index, "read")]
    _, grant, grant_start, _ = rows[(kind, index, "grant")]
    body.append([f"{kind} {index}", f"{read:.1f}", f"``{read_end}``", f"{grant:.1f}", f"``{grant_start}``"])
    if arguments.gates:
        body[-1] += [f"{gate_rows[(kind, index, check)][2]:.1f}" for check, _ in gate_checks]
if arguments.gates:
    header += ["gate enable setup ps", "gate enable hold ps"]
widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
lines = [
    "Bank slack",
    "==========",
    "",
    f"This file is generated by ``checks/bank_slack.py`` from {run}. It is rewritten by the script and is not edited by hand.",
    "",
    f"The figures are the worst setup slack at the {meta['corner']} corner with propagated clocks and the func mode constraints, "
    f"with parasitics {meta['parasitics']}. The read path of a bank passes the ``rd_out`` pins of its macros, "
    "and its grant path ends at their ``addr_in``, ``ce_in`` and ``we_in`` pins. "
    "The macros are timed with the fakeram views' typical corner.",
    "",
]
if arguments.gates:
    lines += [
        "Every macro is clocked through a clock gate of its own, whose ``ENA`` pin takes the bank's enable. "
        f"The gate enable columns give the worst slack to the ``ENA`` pins of the bank's gates: setup at the {meta['corner']} corner "
        f"as above, and hold at the {HOLD_CORNER} corner with the same parasitics.",
        "",
    ]
lines += [
    rule,
    "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(),
    rule,
]
lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
lines.append(rule)
os.makedirs(os.path.dirname(os.path.abspath(arguments.table)), exist_ok=True)
with open(arguments.table, "w") as table:
    table.write("\n".join(lines) + "\n")

# terminal table and verdict
print(f"{meta['def']}, {meta['corner']}, parasitics {meta['parasitics']}")
if arguments.gates:
    print(f"gate enable hold at {HOLD_CORNER} with the same parasitics")
    print(f"{'bank':10} {'read ps':>9} {'grant ps':>9} {'enable setup ps':>16} {'enable hold ps':>15}")
    for row in body:
        print(f"{row[0]:10} {row[1]:>9} {row[3]:>9} {row[5]:>16} {row[6]:>15}")
else:
    print(f"{'bank':10} {'read ps':>9} {'grant ps':>9}")
    for row in body:
        print(f"{row[0]:10} {row[1]:>9} {row[3]:>9}")
print(f"table: {arguments.table}")
results = []
for path in ("read", "grant"):
    worst = min((rows[(kind, index, path)][1], kind, index) for kind, index, _ in BANKS)
    results.append((f"bank_{path}_slack", worst[0], f"worst {path} slack {worst[0]:.1f} ps at {worst[1]} bank {worst[2]}"))
if arguments.gates:
    for check, corner in gate_checks:
        worst = min((gate_rows[(kind, index, check)][2], kind, index) for kind, index, _ in BANKS)
        results.append((f"bank_gate_{check}_slack", worst[0],
                        f"worst gate enable {check} slack {worst[0]:.1f} ps at {worst[1]} bank {worst[2]}, {corner}"))
verdict = sessions.Verdict(arguments.pending, arguments.part)
for key, slack, text in results:
    verdict.judge(key, slack >= 0, text)
if seconds is not None:
    print(f"time: {seconds:.0f} s")
verdict.close()
