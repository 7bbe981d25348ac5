import argparse
import os
import subprocess
import sys

import sessions

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", help="layout DEF, routed or after the clock tree")
parser.add_argument("--spef", help="parasitics of the DEF; without it a routed DEF is extracted first")
parser.add_argument("--work", help="folder for the session's log and its measurement")
parser.add_argument("--measured", help="measurement of an earlier session, judged without running one")
parser.add_argument("--table", required=True, help="reStructuredText file to write")
parser.add_argument("--run", default=os.environ.get("RUN_NAME"), help="name of the run for the table's heading (default: RUN_NAME)")
parser.add_argument("--sdc", help="func mode constraints (default constraints/func.sdc)")
parser.add_argument("--runner", default=sessions.RUNNER, help="command that runs a Tcl script of OpenROAD commands")
parser.add_argument("--pending", default="tb/pending")
parser.add_argument("--timeout", type=int, default=900, help="seconds for the session")
arguments = parser.parse_args()

BANKS = [("element", index, 4) for index in range(8)] + [("scale", index, 2) for index in range(4)]


def fail(text):
    print(f"FAIL bank_slack: {text}")
    print("0 passed, 1 failed")
    sys.exit(1)


# session at the slow corner
measured = arguments.measured
seconds = None
if not measured:
    if not arguments.def_file or not arguments.work:
        fail("give --def and --work, or --measured")
    os.makedirs(arguments.work, exist_ok=True)
    measured = os.path.abspath(os.path.join(arguments.work, "bank_slack.tsv"))
    if os.path.exists(measured):
        os.remove(measured)
    try:
        spef, extraction = sessions.parasitics(arguments.runner, arguments.def_file, arguments.spef,
                                               arguments.work, arguments.timeout)
        env = {"CHECK_DEF": os.path.abspath(arguments.def_file), "CHECK_CORNER": "SS", "CHECK_OUTPUT": measured}
        if arguments.sdc:
            env["SDC_FILE"] = os.path.abspath(arguments.sdc)
        if spef:
            env["CHECK_SPEF"] = spef
        log_path = os.path.join(arguments.work, "bank_slack.log")
        session = sessions.start(arguments.runner, "checks/bank_slack.tcl", env, log_path)
        seconds = extraction + sessions.finish(session, "the SS session", log_path, arguments.timeout)
    except sessions.SessionError as error:
        fail(str(error))

# measurement
if not os.path.isfile(measured):
    fail(f"{measured} is missing")
meta = {}
rows = {}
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
            else:
                raise ValueError
        except (ValueError, IndexError):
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
print(f"{'bank':10} {'read ps':>9} {'grant ps':>9}")
for row in body:
    print(f"{row[0]:10} {row[1]:>9} {row[3]:>9}")
print(f"table: {arguments.table}")
try:
    pending = sessions.pending_keys(arguments.pending)
except OSError as error:
    fail(f"cannot read {arguments.pending}: {error}")
failed = 0
for path in ("read", "grant"):
    key = f"bank_{path}_slack"
    worst = min((rows[(kind, index, path)][1], kind, index) for kind, index, _ in BANKS)
    text = f"worst {path} slack {worst[0]:.1f} ps at {worst[1]} bank {worst[2]}"
    if worst[0] >= 0:
        print(f"PASS {key}: {text}")
    elif key in pending:
        print(f"OPEN {key}: {text} (listed in {arguments.pending})")
    else:
        print(f"FAIL {key}: {text}")
        failed += 1
if seconds is not None:
    print(f"time: {seconds:.0f} s")
print(f"{2 - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
