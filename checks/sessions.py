import os
import shlex
import shutil
import subprocess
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


def pending_keys(path):
    keys = set()
    with open(path) as rows:
        for line in rows:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys
