import argparse
import fnmatch
import os
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNNER = "openroad -exit -no_splash -threads 1"


class SessionError(Exception):
    pass


def routed(def_path):
    if not os.path.isfile(def_path):
        raise SessionError(f"{def_path} is missing")
    in_nets = False
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                return False
            elif in_nets and ("+ ROUTED " in line or line.lstrip().startswith("NEW ")):
                return True
    raise SessionError(f"{def_path} has no NETS section")


def start(runner, script, env, log_path):
    command = shlex.split(runner)
    if not command or shutil.which(command[0]) is None:
        raise SessionError(f"the runner '{runner}' is not on PATH")
    log = open(log_path, "w")
    process = subprocess.Popen(command + [script], cwd=ROOT, env={**os.environ, **env},
                               stdout=log, stderr=subprocess.STDOUT)
    return process, log, time.monotonic()


def stop(session):
    process, log, _ = session
    if process.poll() is None:
        process.kill()
        process.wait()
    log.close()


def finish(session, name, log_path, timeout):
    process, log, started = session
    try:
        code = process.wait(timeout=max(1.0, timeout - (time.monotonic() - started)))
    except subprocess.TimeoutExpired:
        stop(session)
        raise SessionError(f"{name} took over {timeout} s, see {log_path}")
    log.close()
    if code != 0:
        with open(log_path) as text:
            errors = [line.strip() for line in text if line.startswith(("Error", "[ERROR"))]
        raise SessionError(f"{name} ended with {code}: {errors[-1] if errors else 'no error line'}, see {log_path}")
    return time.monotonic() - started


def parasitics(runner, def_path, spef, work, timeout):
    """The SPEF to read, None for a placement estimate, and the seconds an extraction took."""
    if spef:
        if not os.path.isfile(spef):
            raise SessionError(f"{spef} is missing")
        return os.path.abspath(spef), 0.0
    if not routed(def_path):
        return None, 0.0
    spef = os.path.join(os.path.abspath(work), os.path.splitext(os.path.basename(def_path))[0] + ".spef")
    log_path = os.path.join(work, "extract.log")
    env = {"CHECK_DEF": os.path.abspath(def_path), "CHECK_SPEF": spef}
    seconds = finish(start(runner, "checks/extract.tcl", env, log_path), "the extraction", log_path, timeout)
    if not os.path.isfile(spef):
        raise SessionError(f"the extraction wrote no {spef}")
    return spef, seconds


PARTS = ("lillebaelt_oc", "lillebaelt_oc_1200", "lillebaelt_oc_lp")

# the project's own keys in tb/pending and the fields of their items
PENDING_KEYS = {
    "clock_insertion": ("clock", "corner"),
    "clock_skew": ("clock", "corner"),
    "bank_read_slack": (),
    "bank_grant_slack": (),
    "bank_gate_setup_slack": (),
    "bank_gate_hold_slack": (),
    "vt_mix": (),
    "spare_ties": (),
    "spare_reach": ("unit",),
    "place_setup_slack": (),
    "route_setup_slack": (),
    "route_hold_slack": (),
    "route_unconstrained": (),
    "route_limits": (),
    "route_drc": (),
    "route_wiring": (),
    "route_unrouted": (),
    **{f"floorplan_{name}": () for name in (
        "outline", "utilization", "outline_kept", "macros", "macro_orientation", "bank_rows",
        "channel_blockages", "channel_cells", "pin_edges", "signal_layers", "supply_layers",
        "routing_setting", "scan_flops", "scan_chains", "scan_balance", "scan_lockups",
        "scan_chain_ends", "scan_listing")},
}


def fail(name, text):
    print(f"FAIL {name}: {text}")
    print("0 passed, 0 open, 1 failed")
    sys.exit(1)


def add_part(parser):
    parser.add_argument("--part", required=True, choices=PARTS, help="the part whose rows of the pending list apply")


def stage_log(name, stage):
    """The arguments LOG PENDING --part PART, and the text of the stage's log."""
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help=f"the {stage} stage's log")
    parser.add_argument("pending", help="pending list")
    add_part(parser)
    arguments = parser.parse_args()
    try:
        with open(arguments.log) as log:
            return arguments, log.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(name, f"cannot read {arguments.log}: {error}")


class Verdict:
    """PASS, OPEN and FAIL lines of one check of one part, and its count line."""

    def __init__(self, pending_path, part):
        self.path = pending_path
        self.part = part
        self.rows = []
        self.counts = {"passed": 0, "open": 0, "failed": 0}
        try:
            with open(pending_path) as listing:
                lines = listing.readlines()
        except (OSError, UnicodeDecodeError) as error:
            self.fault("pending", f"cannot read {pending_path}: {error}")
            lines = []
        for number, line in enumerate(lines, 1):
            words = line.split()
            # keys with a colon are the sign-off's
            if not words or words[0].startswith("#") or ":" in words[0]:
                continue
            problem = self.add(words[0])
            if problem:
                self.fault("pending", f"{pending_path} line {number}: {problem}")

    def add(self, row):
        fields = row.split("/")
        if len(fields) < 2 or fields[0] in PENDING_KEYS:
            return f"{row} names no part (PART/KEY or PART/KEY/ITEM)"
        part, key, items = fields[0], fields[1], tuple(fields[2:])
        if key not in PENDING_KEYS:
            return f"{row}: {key} is not a key of the project's checks"
        if not any(fnmatch.fnmatchcase(name, part) for name in PARTS):
            return f"{row}: {part} names none of the parts {', '.join(PARTS)}"
        if len(items) != len(PENDING_KEYS[key]):
            wanted = "/".join(PENDING_KEYS[key]).upper() or "no item"
            return f"{row}: {key} takes {wanted}"
        self.rows.append((row, part, key, items))
        return None

    def holding(self, key, items):
        for row, part, row_key, patterns in self.rows:
            if (row_key == key and fnmatch.fnmatchcase(self.part, part)
                    and all(fnmatch.fnmatchcase(item, pattern) for item, pattern in zip(items, patterns))):
                return row
        return None

    def fault(self, name, text):
        print(f"FAIL {name}: {text}")
        self.counts["failed"] += 1

    def judge(self, key, passed, text, items=()):
        if len(items) != len(PENDING_KEYS[key]):
            raise ValueError(f"{key} is judged on the items {items}, not on {PENDING_KEYS[key]}")
        row = None if passed else self.holding(key, items)
        if passed:
            print(f"PASS {key}: {text}")
            self.counts["passed"] += 1
        elif row:
            print(f"OPEN {key}: {text} (listed in {self.path} as {row})")
            self.counts["open"] += 1
        else:
            self.fault(key, text)

    def close(self):
        print("{passed} passed, {open} open, {failed} failed".format(**self.counts))
        sys.exit(1 if self.counts["failed"] else 0)
