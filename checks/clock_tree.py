import argparse
import os
import statistics

import sessions

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", help="layout DEF, routed or after the clock tree")
parser.add_argument("--spef", help="parasitics of the DEF; without it a routed DEF is extracted first")
parser.add_argument("--work", help="folder for the logs, arrival files and port register listing")
parser.add_argument("--arrivals", nargs="+", help="arrival files to judge instead of running the sessions")
parser.add_argument("--sdc", help="func mode constraints (default constraints/func.sdc)")
parser.add_argument("--runner", default=sessions.RUNNER, help="command that runs a Tcl script of OpenROAD commands")
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
parser.add_argument("--insertion", type=float, default=380.0, help="ps")
parser.add_argument("--skew", type=float, default=60.0, help="ps")
parser.add_argument("--port-offset", type=float, default=30.0, help="ps from the mean register arrival")
parser.add_argument("--macros", type=int, default=40, help="macro clock pins on clk")
sessions.add_part(parser)
parser.add_argument("--pending", default="tb/pending")
parser.add_argument("--timeout", type=int, default=900, help="seconds for each session")
arguments = parser.parse_args()


def fail(text):
    sessions.fail("clock_tree", text)


# sessions, one a corner, all at once
timings = []
running = []
if arguments.arrivals:
    files = arguments.arrivals
else:
    if not arguments.def_file or not arguments.work:
        fail("give --def and --work, or --arrivals")
    os.makedirs(arguments.work, exist_ok=True)
    try:
        spef, seconds = sessions.parasitics(arguments.runner, arguments.def_file, arguments.spef,
                                            arguments.work, arguments.timeout)
        if seconds:
            timings.append(f"extraction {seconds:.0f} s")
        files = []
        for corner in arguments.corners:
            output = os.path.abspath(os.path.join(arguments.work, f"arrivals_{corner}.tsv"))
            if os.path.exists(output):
                os.remove(output)
            env = {"CHECK_DEF": os.path.abspath(arguments.def_file), "CHECK_CORNER": corner, "CHECK_OUTPUT": output}
            if arguments.sdc:
                env["SDC_FILE"] = os.path.abspath(arguments.sdc)
            if spef:
                env["CHECK_SPEF"] = spef
            log_path = os.path.join(arguments.work, f"clock_{corner}.log")
            session = sessions.start(arguments.runner, "checks/clock_tree.tcl", env, log_path)
            running.append((corner, log_path, session))
            files.append(output)
        for corner, log_path, session in running:
            seconds = sessions.finish(session, f"the {corner} session", log_path, arguments.timeout)
            timings.append(f"{corner} {seconds:.0f} s")
    except sessions.SessionError as error:
        for _, _, session in running:
            sessions.stop(session)
        fail(str(error))

# arrival files
meta = {}
sinks = {}
ports = {}
for path in files:
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            try:
                if fields[0] == "meta" and len(fields) >= 4:
                    meta.setdefault(fields[1], {})[fields[2]] = " ".join(fields[3:])
                elif fields[0] == "sink" and len(fields) == 7 and fields[3] in ("register", "macro"):
                    _, corner, clock, kind, pin, early, late = fields
                    if "none" in (early, late):
                        fail(f"{pin} has no {clock} arrival at {corner} ({path} line {number})")
                    arrival = (float(early) + float(late)) / 2
                    sinks.setdefault((corner, clock), []).append((kind, pin, arrival))
                elif fields[0] == "port" and len(fields) == 4 and fields[2] in ("west", "east"):
                    ports.setdefault((fields[1], fields[2]), []).append(fields[3])
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path} line {number} is not a meta, sink or port line: {line.strip()}")

for corner in arguments.corners:
    if corner not in meta:
        fail(f"no arrivals for corner {corner} in {', '.join(files)}")
    print(f"{corner}: {meta[corner].get('def', 'no DEF named')}, parasitics {meta[corner].get('parasitics', 'not named')}")
print("macro timing is the fakeram views' typical corner at every corner")
print("arrival: midpoint of the early and late clock arrival at the pin, with the SDC's derates\n")

# insertion and skew
results = []
means = {}
print(f"{'clock':6} {'corner':6} {'registers':>9} {'macros':>6} {'min ps':>8} {'max ps':>8} {'skew ps':>8} {'mean ps':>8}")
for clock in ("clk", "hclk"):
    for corner in arguments.corners:
        found = sinks.get((corner, clock), [])
        registers = [arrival for kind, _, arrival in found if kind == "register"]
        macros = [arrival for kind, _, arrival in found if kind == "macro"]
        if not registers:
            fail(f"{clock} reaches no register at {corner}")
        wanted = arguments.macros if clock == "clk" else 0
        if len(macros) != wanted:
            fail(f"{clock} reaches {len(macros)} macro clock pins at {corner}, not {wanted}")
        arrivals = registers + macros
        low, high = min(arrivals), max(arrivals)
        means[(corner, clock)] = statistics.fmean(registers)
        print(f"{clock:6} {corner:6} {len(registers):>9} {len(macros):>6} {low:8.1f} {high:8.1f} {high - low:8.1f} "
              f"{means[(corner, clock)]:8.1f}")
        latest = max(found, key=lambda sink: sink[2])[1]
        earliest = min(found, key=lambda sink: sink[2])[1]
        results.append(("clock_insertion", high <= arguments.insertion,
                        f"{clock} at {corner}: {high:.1f} ps at {latest} (at most {arguments.insertion:.0f})",
                        (clock, corner)))
        results.append(("clock_skew", high - low <= arguments.skew,
                        f"{clock} at {corner}: {high - low:.1f} ps, {earliest} to {latest} (at most {arguments.skew:.0f})",
                        (clock, corner)))

# registers and macros apart
print(f"\n{'clock':6} {'corner':6} {'registers ps':>16} {'macros ps':>16}")
for clock in ("clk", "hclk"):
    for corner in arguments.corners:
        spans = []
        for kind in ("register", "macro"):
            arrivals = [arrival for sort, _, arrival in sinks[(corner, clock)] if sort == kind]
            spans.append(f"{min(arrivals):.1f} to {max(arrivals):.1f}" if arrivals else "none")
        print(f"{clock:6} {corner:6} {spans[0]:>16} {spans[1]:>16}")

# port registers against the mean register arrival of clk
arrival_of = {(corner, pin): arrival for (corner, clock), found in sinks.items() if clock == "clk"
              for _, pin, arrival in found}
listing = []
print(f"\nport registers of clk against its mean register arrival, flagged beyond {arguments.port_offset:.0f} ps")
print(f"{'side':6} {'corner':6} {'registers':>9} {'earliest ps':>12} {'latest ps':>10} {'flagged':>8}")
flagged = []
for side in ("west", "east"):
    for corner in arguments.corners:
        pins = ports.get((corner, side), [])
        if not pins:
            fail(f"no {side} port registers at {corner}")
        offsets = []
        for pin in pins:
            if (corner, pin) not in arrival_of:
                fail(f"{side} port register {pin} has no clk arrival at {corner}")
            offset = arrival_of[(corner, pin)] - means[(corner, "clk")]
            offsets.append(offset)
            listing.append(f"{corner}\t{side}\t{pin}\t{offset:+.1f}")
            if abs(offset) > arguments.port_offset:
                flagged.append((abs(offset), f"FLAG {side} {corner} {pin} {offset:+.1f} ps"))
        over = sum(abs(offset) > arguments.port_offset for offset in offsets)
        print(f"{side:6} {corner:6} {len(pins):>9} {min(offsets):>+12.1f} {max(offsets):>+10.1f} {over:>8}")
for _, line in sorted(flagged, reverse=True)[:20]:
    print(line)
if len(flagged) > 20:
    print(f"and {len(flagged) - 20} more flagged")
if arguments.work:
    listing_path = os.path.join(arguments.work, "port_registers.tsv")
    with open(listing_path, "w") as out:
        out.write("corner\tside\tclock pin\toffset ps\n" + "\n".join(listing) + "\n")
    print(f"every port register: {listing_path}")
print("the port offsets are shown, not judged, because sign-off judges the port registers' arrival\n")

# verdict
verdict = sessions.Verdict(arguments.pending, arguments.part)
for key, passed, text, items in results:
    verdict.judge(key, passed, text, items)
if timings:
    print("time: " + ", ".join(timings))
verdict.close()
