import argparse
import glob
import gzip
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="gate netlist of the released layout")
parser.add_argument("--registers", required=True,
                    help="regular expression of the address register bits, with the bit index as its group")
parser.add_argument("--word", type=lambda text: int(text, 0), required=True, help="word whose decode is wanted")
parser.add_argument("--bits", type=int, required=True, help="width of the address register")
parser.add_argument("--out", required=True, help="table of the nets that decode the word")
arguments = parser.parse_args(sys.argv[1:])


def fail(text):
    print(f"FAIL word_decode: {text}")
    sys.exit(1)


# pin functions of every combinational cell, from the kit's typical libraries
platform = os.environ.get("PLATFORM_DIR") or os.path.expandvars("$FLOW_HOME/platforms/asap7")
libraries = glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_TT_*.lib*"))
if not libraries:
    fail(f"no typical cell library in {platform}/lib/NLDM")
functions = {}
for path in libraries:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = re.split(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)
    for index in range(1, len(cells), 2):
        pins = re.split(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)', cells[index + 1])
        for pin_index in range(1, len(pins), 2):
            found = re.search(r'\n\s*function\s*:\s*"([^"]+)"', pins[pin_index + 1])
            if found:
                functions.setdefault(cells[index], {})[pins[pin_index]] = found.group(1)
if not functions:
    fail("no pin function read from the cell libraries")

# instances and the driver of each net
if not os.path.isfile(arguments.netlist):
    fail(f"{arguments.netlist} is missing")
with open(arguments.netlist) as handle:
    netlist = handle.read()
instances = {}
drivers = {}
for found in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", netlist, re.S | re.M):
    master, name, body = found.groups()
    if master in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    pins = dict(re.findall(r"\.(\w+)\(\s*(\\?[^\s()]+(?:\s*\[\d+\])?)\s*\)", body))
    instances[name] = (master, pins)
    for pin, net in pins.items():
        if pin in functions.get(master, {}):
            drivers[net] = (name, master, pin)

# the address register's outputs as truth tables over every address
size = 1 << arguments.bits
everything = (1 << size) - 1
register_pattern = re.compile(arguments.registers)
values = {}
for name, (master, pins) in instances.items():
    found = register_pattern.search(name.replace("\\", ""))
    if not found:
        continue
    bit = int(found.group(1))
    table = sum(1 << address for address in range(size) if address >> bit & 1)
    if "Q" in pins:
        values[pins["Q"]] = table
    elif "QN" in pins:
        values[pins["QN"]] = everything ^ table
    else:
        fail(f"register {name} has neither Q nor QN")
if len(values) != arguments.bits:
    fail(f"{len(values)} register outputs match {arguments.registers}, not {arguments.bits}")


def evaluate(expression, inputs):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z]\w*)\b", lambda found: f"inputs['{found.group(1)}']", text)
    return eval(text, {"inputs": inputs}) & everything


memo = {}


def table_of(net, depth=0):
    if net in values:
        return values[net]
    if net in memo:
        return memo[net]
    memo[net] = None
    if net not in drivers or depth > 16:
        return None
    name, master, output = drivers[net]
    inputs = {}
    for pin, input_net in instances[name][1].items():
        if pin == output:
            continue
        value = table_of(input_net, depth + 1)
        if value is None:
            return None
        inputs[pin] = value
    memo[net] = evaluate(functions[master][output], inputs)
    return memo[net]


# nets that depend on the address register alone and decode the word, either way round
word_table = 1 << arguments.word
rows = []
for net in sorted(drivers):
    value = table_of(net)
    if value == word_table:
        rows.append((net, "equal") + drivers[net])
    elif value == everything ^ word_table:
        rows.append((net, "not_equal") + drivers[net])
with open(arguments.out, "w") as handle:
    handle.write("net\tpolarity\tdriver\tmaster\tpin\n")
    for row in rows:
        handle.write("\t".join(row) + "\n")
for row in rows:
    print(f"{row[0]}: word {arguments.word:#x} {row[1].replace('_', ' ')}, driven by {row[2]} ({row[3]})")
if not rows:
    fail(f"no net of {arguments.netlist} decodes word {arguments.word:#x} of {arguments.registers}")
print(f"PASS word_decode: {len(rows)} nets decode word {arguments.word:#x}")
