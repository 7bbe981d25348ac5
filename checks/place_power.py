"""Power at TT of a placed layout with the workload's activity, in the shares of power_shares.py.

    python3 checks/place_power.py --db build/lillebaelt_oc_lp/3_place.odb \\
        --activity build/lillebaelt_oc_lp/place_power/sim/activity.vcd \\
        --limits signoff/lillebaelt_oc_lp.limits.toml --work build/lillebaelt_oc_lp/place_power \\
        --runner 'PLACE_AND_ROUTE -exit -no_splash -threads 4' [--max-mw 241.9] [--out FILE.tsv]

The activity is a VCD (or SAIF) of the synthesized netlist running the workload, which the
simulation hook in tools/ writes. The runner runs checks/place_power.tcl from the repository root:
the place-and-route tool for an .odb of the flow, or openroad (the default) for a DEF. The macro
adder is the limits' [power] macro_mw, and the main clock's period that of the limits' clk in the
func mode, unless CLK_PERIOD_PS is set.

The session's lines ("place_power: NAME VALUE") are kept in WORK/place_power.log, and the shares
are printed as a table and written as TSV to --out (WORK/place_power.tsv by default). The check
fails (exit 1) when the session fails or cannot run, when a share or the total is missing or cannot
be parsed, when the shares do not add up to the total within 0.1 mW, and with --max-mw when the
total is above it.
"""
import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_shares  # noqa: E402

SHARES = ("macro_adder", "macro_clock_pins", "macro_other_pins", "clock_tree", "registers", "logic", "leakage")
ESTIMATES = {"macro_clock_pins", "macro_other_pins", "leakage", "total"}
NOTES = {
    "macro_adder": "the limits' fixed power per macro ([power] macro_mw)",
    "macro_clock_pins": "internal power of the macros' clock pins",
    "macro_other_pins": "macros' other pins: internal power and the switching power of their outputs",
    "clock_tree": "cells with an output carrying a clock: the gates, and the tree's buffers once built, dynamic",
    "registers": "flip-flops and latches, dynamic",
    "logic": "all other standard cells, dynamic",
    "leakage": "leakage of every cell and macro",
    "total": "the sum of the shares",
}
TIMEOUT_S = 1500


def fail(text):
    print(f"FAIL place_power: {text}")
    print("0 passed, 1 failed")
    sys.exit(1)


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--db", required=True, help="placed layout: an .odb of the flow or a DEF")
    parser.add_argument("--activity", required=True, help="VCD or SAIF of the workload")
    parser.add_argument("--limits", required=True, help="the locked limits file with [power] macro_mw")
    parser.add_argument("--work", required=True, help="folder for the session's log and table")
    parser.add_argument("--runner", default="openroad -exit -no_splash -threads 4",
                        help="command that runs a Tcl script of OpenROAD commands")
    parser.add_argument("--scope", default="lillebaelt_oc_tb/dut", help="the design's scope in the activity file")
    parser.add_argument("--min-annotated", type=float, default=0.9,
                        help="least share of the signal pins of the netlist's cells (buffers, inverters and "
                             "scan inputs aside) that the activity must reach")
    parser.add_argument("--max-mw", type=float, help="fail if the total is above this")
    parser.add_argument("--out", help="TSV of the shares (WORK/place_power.tsv by default)")
    arguments = parser.parse_args(argv)

    if not os.environ.get("PLATFORM_DIR") and not os.environ.get("FLOW_HOME"):
        fail("neither PLATFORM_DIR nor FLOW_HOME is set")
    try:
        macro_mw = power_shares.read_limits(arguments.limits)
        period_ps = os.environ.get("CLK_PERIOD_PS") or str(round(1000 * power_shares.limits_clock_period_ns(arguments.limits)))
    except (power_shares.ShareError, OSError, KeyError, ValueError) as error:
        fail(str(error))
    # the clock pin energy of each macro from its Liberty, read as power_shares.py reads the sign-off's
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    try:
        views = power_shares.liberty_views([os.path.join(platform, "lib", "NLDM", f"{master}.lib") for master in macro_mw])
    except power_shares.ShareError as error:
        fail(str(error))
    missing = sorted(set(macro_mw) - set(views))
    if missing:
        fail(f"no Liberty cell for the macros {', '.join(missing)}")
    clock_energy = " ".join(f"{master} {pin} {energy!r}" for master in macro_mw for pin, energy in views[master]["clock"].items())
    os.makedirs(arguments.work, exist_ok=True)
    log_path = os.path.join(arguments.work, "place_power.log")
    session_table = os.path.join(arguments.work, "place_power_session.tsv")
    if os.path.exists(session_table):
        os.remove(session_table)
    environment = dict(os.environ)
    environment.update({
        "POWER_DB": arguments.db,
        "POWER_ACTIVITY": arguments.activity,
        "POWER_SCOPE": arguments.scope,
        "POWER_MACRO_MW": " ".join(f"{master} {mw}" for master, mw in macro_mw.items()),
        "POWER_MACRO_CLOCK_ENERGY": clock_energy,
        "POWER_MIN_ANNOTATED": str(arguments.min_annotated),
        "POWER_TABLE": session_table,
        "CLK_PERIOD_PS": period_ps,
    })
    command = shlex.split(arguments.runner) + ["checks/place_power.tcl"]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
    except FileNotFoundError:
        fail(f"the runner {command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"the session ran over {TIMEOUT_S} s, see {log_path}")
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log if line.startswith("place_power: ")]
    failed = [line for line in lines if line.startswith("place_power: FAIL ")]
    if failed:
        fail(f"{failed[0][len('place_power: FAIL '):]} (see {log_path})")
    if status != 0:
        fail(f"the session exited with {status}, see {log_path}")
    if "place_power: done" not in lines:
        fail(f"the session did not finish, see {log_path}")

    values = {}
    annotated = None
    for line in lines:
        found = re.fullmatch(r"place_power: (\w+)_mw (-?[0-9.]+)", line)
        if found:
            values[found[1]] = float(found[2])
        found = re.match(r"place_power: annotated_pins (\d+) of (\d+) \(([0-9.]+)%\)", line)
        if found:
            annotated = (int(found[1]), int(found[2]), float(found[3]))
    if annotated is None:
        fail(f"the session gave no count of annotated pins, see {log_path}")
    missing = [name for name in SHARES + ("total",) if name not in values]
    if missing:
        fail(f"the session gave no figure for {', '.join(missing)}, see {log_path}")
    total = sum(values[name] for name in SHARES)
    if abs(total - values["total"]) > power_shares.TOLERANCE_MW:
        fail(f"the shares add up to {total:.3f} mW, the session's total is {values['total']:.3f} mW")
    count_line = next((line for line in lines if line.startswith("place_power: macros ")), None)
    if count_line is None:
        fail(f"the session gave no cell counts, see {log_path}")

    rows = [(name, values[name], name in ESTIMATES, NOTES[name]) for name in SHARES + ("total",)]
    source = (f"{arguments.db} estimated from placement, activity {arguments.activity} under {arguments.scope}, "
              f"macro adder of {arguments.limits}")
    print(power_shares.table_text(rows, source))
    for line in lines:
        share_line = re.fullmatch(r"place_power: (\w+)_mw .*", line) and not line.startswith("place_power: design_power_mw")
        if not share_line and line != "place_power: done":
            print(line)
    out = arguments.out or os.path.join(arguments.work, "place_power.tsv")
    power_shares.write_tsv(out, rows, source)
    print(f"table: {out}")
    text = (f"{values['total']:.2f} mW at TT with {annotated[2]:.1f}% of the netlist cells' pins annotated "
            f"(estimate: macros' typical view, placement parasitics)")
    if arguments.max_mw is not None and values["total"] > arguments.max_mw:
        fail(f"{text}, above {arguments.max_mw} mW")
    limit = f", at most {arguments.max_mw} mW" if arguments.max_mw is not None else ""
    print(f"PASS place_power: {text}{limit}")
    print("1 passed, 0 failed")


if __name__ == "__main__":
    main(sys.argv[1:])
