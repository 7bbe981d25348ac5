import argparse
import glob
import gzip
import hashlib
import os
import random
import re
import signal
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="Verilog netlist written from the scan stage")
parser.add_argument("--chains", required=True, help="chain listing of the scan stage")
parser.add_argument("--work", required=True, help="folder for the models, testbench and simulator build")
parser.add_argument("--top", default="lillebaelt_oc")
parser.add_argument("--chain-count", type=int, default=16)
parser.add_argument("--libraries", nargs="*", help="Liberty files with the cell functions")
parser.add_argument("--macro-models", nargs="*", default=sorted(glob.glob("sim/fakeram7_*.sv")))
parser.add_argument("--extra", type=int, default=64, help="pattern bits beyond the longest chain")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
parser.add_argument("--timeout", type=int, default=1200, help="seconds for the build and for the run")
arguments = parser.parse_args()

started = time.monotonic()
timings = []


def fail(text):
    print(f"FAIL scan_shift: {text}")
    print("0 passed, 1 failed")
    sys.exit(1)


def run(command, timeout, **options):
    # the simulator's build forks make and the compiler, so a time-out ends the whole group
    process = subprocess.Popen(command, start_new_session=True, **options)
    try:
        output = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return None, None
    return process.returncode, output


def lap(name, since):
    timings.append(f"{name} {time.monotonic() - since:.1f} s")
    return time.monotonic()


for path in [arguments.netlist, arguments.chains] + arguments.macro_models:
    if not os.path.isfile(path):
        fail(f"{path} is missing")
if not arguments.macro_models:
    fail("no macro models given")

# chain listing: chain, instance, clock domain, flop or lockup
chains = {}
with open(arguments.chains) as listing:
    for number, line in enumerate(listing, 1):
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or fields[2] not in ("clk", "hclk") or fields[3] not in ("flop", "lockup"):
            fail(f"{arguments.chains} line {number} is not 'chain instance clk|hclk flop|lockup': {line.strip()}")
        chains.setdefault(int(fields[0]), []).append((fields[1].replace("\\", ""), fields[2], fields[3]))
if sorted(chains) != list(range(arguments.chain_count)):
    fail(f"{arguments.chains} lists chains {sorted(chains)}, not 0 to {arguments.chain_count - 1}")
lengths = {index: sum(kind == "flop" for _, _, kind in elements) for index, elements in chains.items()}

# netlist: top ports and the instance of every listed element
netlist_text = open(arguments.netlist).read()
module = re.search(r"^module\s+" + re.escape(arguments.top) + r"\b(.*?)^endmodule", netlist_text, re.S | re.M)
if not module:
    fail(f"{arguments.netlist} has no module {arguments.top}")
ports = {}
for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(1), re.M):
    for name in names.split(","):
        ports[name.strip()] = (direction, width or "")
for name in ("clk", "hclk", "scan_en", "scan_in", "scan_out"):
    if name not in ports:
        fail(f"{arguments.netlist} has no port {name}")
instances = {}
for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", module.group(1), re.M):
    instances[name.lstrip("\\")] = master
masters = set(instances.values())
wrong = [f"{name} ({kind})" for elements in chains.values() for name, _, kind in elements
         if not instances.get(name, "").startswith("SDFH" if kind == "flop" else "DLL")]
if wrong:
    fail(f"{len(wrong)} listed elements are not in the netlist as listed, first {wrong[0]}")
started = lap("netlist", started)

# cell models from the Liberty functions
platform = os.environ.get("PLATFORM_DIR") or os.path.expandvars("$FLOW_HOME/platforms/asap7")
libraries = arguments.libraries or sorted(glob.glob(os.path.join(platform, "lib/NLDM/asap7sc7p5t_*_*LVT_SS_nldm_*.lib*")))
if not libraries:
    fail(f"no Liberty files under {platform}/lib/NLDM")
macro_modules = set()
for path in arguments.macro_models:
    macro_modules.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
wanted = masters - macro_modules

BRACE = re.compile(r"[{}]")


def group_end(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ValueError("unbalanced braces")


def expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']|\S", text)
    out = []
    for token in tokens:
        if token == "'":
            raise ValueError(f"postfix negation in {text}")
        operand_start = token[0].isalnum() or token[0] == "_" or token in ("(", "!")
        if out and operand_start and (out[-1][0].isalnum() or out[-1][0] == "_" or out[-1] == ")"):
            out.append("&")
        out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
    return " ".join(out)


def edge(text):
    text = text.strip().strip('"').strip()
    found = re.fullmatch(r"(!?)\s*(\w+)", text)
    if not found:
        raise ValueError(f"clock or reset {text} is not a single pin")
    return ("negedge " if found[1] else "posedge ") + found[2], ("!" if found[1] else "") + found[2]


def attribute(text, name):
    found = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return found[1].strip() if found else None


def cell_model(name, text):
    pins = []
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = text[match.end() - 1:group_end(text, match.end() - 1)]
        pins.append((match[1], attribute(body, "direction"), attribute(body, "function") or attribute(body, "state_function"), body))
    inputs = [pin for pin, direction, _, _ in pins if direction == "input"]
    outputs = [(pin, function) for pin, direction, function, _ in pins if direction == "output"]
    lines = [f"module {name} ({', '.join([pin for pin, _ in outputs] + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs] + [f"  output {pin};" for pin, _ in outputs]
    state = re.search(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text)
    gating = attribute(text, "clock_gating_integrated_cell")
    if gating:
        role = {}
        for pin, _, _, body in pins:
            for kind in ("clock", "enable", "test", "out"):
                if re.search(r"\bclock_gate_" + kind + r"_pin\s*:\s*true", body):
                    role[kind] = pin
        if not gating.startswith("latch_posedge") or len(role) != 4:
            raise ValueError(f"clock gate {gating} with pins {role}")
        lines += ["  reg open;",
                  f"  always_latch if (!{role['clock']}) open = {role['enable']} | {role['test']};",
                  f"  assign {role['out']} = {role['clock']} & open;"]
        outputs = []
    elif re.search(r"\bstatetable\b", text):
        raise ValueError("a state table without a clock gate")
    elif state:
        kind, variable, complement, body = state.groups()
        lines += [f"  reg {variable};", f"  wire {complement} = ~{variable};"]
        if kind == "ff":
            clock, _ = edge(attribute(body, "clocked_on"))
            events = [clock]
            branches = []
            for control, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if attribute(body, control):
                    event, condition = edge(attribute(body, control))
                    events.append(event)
                    branches.append(f"if ({condition.replace('!', '~')}) {variable} <= {value};")
            branches.append(f"{variable} <= {expression(attribute(body, 'next_state'))};")
            lines.append(f"  always @({' or '.join(events)}) " + " else ".join(branches))
        else:
            enable = expression(attribute(body, "enable"))
            lines.append(f"  always_latch if ({enable}) {variable} = {expression(attribute(body, 'data_in'))};")
    for pin, function in outputs:
        if function is None:
            raise ValueError(f"output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


models = {}
for path in libraries:
    if not wanted - set(models):
        break
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as library:
        text = re.sub(r"/\*.*?\*/", "", library.read(), flags=re.S).replace("\\\n", " ")
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match[1]
        if name in wanted and name not in models:
            body = text[match.end() - 1:group_end(text, match.end() - 1)]
            try:
                models[name] = cell_model(name, body)
            except ValueError as error:
                fail(f"no model for {name} from {path}: {error}")
missing = sorted(wanted - set(models))
if missing:
    fail(f"no Liberty cell or macro model for {', '.join(missing[:5])}")
os.makedirs(arguments.work, exist_ok=True)
cells_path = os.path.join(arguments.work, "cells.sv")
with open(cells_path, "w") as cells:
    cells.write("\n\n".join(models[name] for name in sorted(models)) + "\n")

# testbench: clk and hclk in phase at 200 MHz, one scan_in word a shift, scan_out shown before each
connections = []
declarations = []
for name, (direction, width) in sorted(ports.items()):
    if name in ("clk", "hclk", "scan_in", "scan_out"):
        connections.append(f".{name}({name})")
    elif name == "scan_en":
        connections.append(".scan_en(1'b1)")
    elif direction == "input":
        declarations.append(f"  logic {width} {name} = '0;")
        connections.append(f".{name}({name})")
    else:
        connections.append(f".{name}()")
width = ports["scan_in"][1]
testbench = f"""`timescale 1ns/10ps
module scan_shift_tb;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic {width} scan_in = '0;
  wire {width} scan_out;
{chr(10).join(declarations)}

  {arguments.top} dut ({', '.join(connections)});

  string stimulus;
  integer file;
  integer shifts = 0;
  logic {width} word;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus)) $fatal(1, "no +stimulus= file");
    file = $fopen(stimulus, "r");
    if (file == 0) $fatal(1, "cannot open %s", stimulus);
    while ($fscanf(file, "%h\\n", word) == 1) begin
      #1 $display("shift %0d %h", shifts, scan_out);
      scan_in = word;
      #1.5 clk = 1'b1; hclk = 1'b1;
      #2.5 clk = 1'b0; hclk = 1'b0;
      shifts = shifts + 1;
    end
    $display("done %0d", shifts);
    $finish;
  end
endmodule
"""
testbench_path = os.path.join(arguments.work, "scan_shift_tb.sv")
with open(testbench_path, "w") as file:
    file.write(testbench)
started = lap("models and testbench", started)

# simulator build, kept while its inputs are the same. The dataflow optimizer and the compiler's
# optimization are turned off, which cut the build from 172 s to 115 s at 60,000 cells and costs
# under a second of simulation
sources = [cells_path] + arguments.macro_models + [arguments.netlist, testbench_path]
command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", "scan_shift_tb",
           "--timescale", "1ns/10ps", "-fno-dfg", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
           "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
           "-Mdir", os.path.join(arguments.work, "obj"), "-o", "scan_shift"] + sources
digest = hashlib.sha256(" ".join(command).encode())
for path in sources:
    with open(path, "rb") as file:
        digest.update(file.read())
try:
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True, check=True).stdout.strip()
except (OSError, subprocess.CalledProcessError) as error:
    fail(f"the simulator does not run: {error}")
digest.update(version.encode())
stamp_path = os.path.join(arguments.work, "obj", "inputs.sha256")
binary = os.path.join(arguments.work, "obj", "scan_shift")
if os.path.isfile(binary) and os.path.isfile(stamp_path) and open(stamp_path).read() == digest.hexdigest():
    built = "kept"
else:
    if os.path.isfile(stamp_path):
        os.remove(stamp_path)
    log_path = os.path.join(arguments.work, "build.log")
    with open(log_path, "w") as log:
        code, _ = run(command, arguments.timeout, stdout=log, stderr=subprocess.STDOUT)
    if code is None:
        fail(f"the simulator build took over {arguments.timeout} s, see {log_path}")
    if code != 0 or not os.path.isfile(binary):
        fail(f"the simulator build failed ({code}), see {log_path}")
    with open(stamp_path, "w") as stamp:
        stamp.write(digest.hexdigest())
    built = "built"
started = lap(f"build ({built}, {version})", started)

# stimulus: random bits on every chain, enough to fill the longest and still see extra bits out
longest = max(lengths.values())
shifts = 2 * longest + arguments.extra + 1
generator = random.Random(arguments.seed)
patterns = [[generator.randint(0, 1) for _ in range(shifts)] for _ in range(arguments.chain_count)]
stimulus_path = os.path.join(arguments.work, "stimulus.hex")
with open(stimulus_path, "w") as stimulus:
    for shift in range(shifts):
        word = sum(patterns[index][shift] << index for index in range(arguments.chain_count))
        stimulus.write(f"{word:x}\n")
code, output = run([binary, f"+stimulus={stimulus_path}", "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                   arguments.timeout, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
if code is None:
    fail(f"the simulation took over {arguments.timeout} s")
stdout, stderr = output
with open(os.path.join(arguments.work, "run.log"), "w") as log:
    log.write(stdout + stderr)
if code != 0:
    fail(f"the simulation ended with {code}: {(stderr or stdout).strip()[-300:]}")
observed = {}
finished = None
for line in stdout.splitlines():
    found = re.fullmatch(r"shift (\d+) ([0-9a-fA-F]+)", line.strip())
    if found:
        observed[int(found[1])] = int(found[2], 16)
    elif re.fullmatch(r"done (\d+)", line.strip()):
        finished = int(line.split()[1])
if finished != shifts or sorted(observed) != list(range(shifts)):
    fail(f"the simulation showed {len(observed)} of {shifts} shifts")
started = lap(f"simulation of {shifts} shifts", started)


# scan_out after shift s carries the bit shifted in at s - length, inverted by each flop
def arrival(index, source, delay, inverted):
    bits = [(observed[shift] >> index) & 1 for shift in range(shifts)]
    return all(bits[shift + delay] == patterns[source][shift] ^ inverted for shift in range(shifts - delay))


failed = 0
for index in range(arguments.chain_count):
    length = lengths[index]
    inverted = length % 2
    polarity = "inverted" if inverted else "true"
    lockups = sum(kind == "lockup" for _, _, kind in chains[index])
    if arrival(index, index, length, inverted):
        print(f"PASS scan_shift_chain_{index}: {shifts - length} bits arrive after {length} shifts, {polarity}, through {lockups} lockup latches")
        continue
    failed += 1
    sources = [index] + [source for source in range(arguments.chain_count) if source != index]
    seen = next((f"the bits of scan_in[{source}] arrive after {delay} shifts, {'inverted' if flip else 'true'}"
                 for source in sources for delay in range(shifts - 32) for flip in (0, 1)
                 if arrival(index, source, delay, flip)), "no scan_in's bits arrive")
    print(f"FAIL scan_shift_chain_{index}: the listing gives {length} shifts, {polarity}; {seen}")

print("time: " + ", ".join(timings))
print(f"{arguments.chain_count - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
