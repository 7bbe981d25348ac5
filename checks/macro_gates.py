"""Every macro of a DEF clocked through a clock gate of its own, of at least the drive of an SLVT ICGx4."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--macros", type=int, default=40, help="macros that the design holds")
parser.add_argument("--drive", type=int, default=4, help="least drive of a macro gate")
parser.add_argument("--out", help="table of the macros, their gates and places")
arguments = parser.parse_args()


def fail(text):
    print(f"FAIL macro_gates: {text}")
    sys.exit(1)


try:
    with open(arguments.def_file) as handle:
        text = handle.read()
except OSError as error:
    fail(f"cannot read {arguments.def_file}: {error}")


def section(name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        fail(f"{arguments.def_file} has no {name} section")
    statements = [statement.strip() for statement in match.group(2).split(";") if statement.strip()]
    if len(statements) != int(match.group(1)):
        fail(f"{name} of {arguments.def_file} counts {match.group(1)} and holds {len(statements)}")
    return statements


# components: master, status and place
components = {}
placement = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")
for statement in section("COMPONENTS"):
    fields = statement.split()
    if len(fields) < 3 or fields[0] != "-":
        fail(f"unread component: {statement[:80]}")
    match = placement.search(statement)
    components[fields[1]] = (fields[2], *(match.groups() if match else (None, None, None)))

# nets on a macro clock pin
macros = sorted(name for name, (master, *_) in components.items() if master.startswith("fakeram7_"))
if len(macros) != arguments.macros:
    fail(f"{len(macros)} macros in {arguments.def_file}, not {arguments.macros}")
clock_nets = {}
connection = re.compile(r"\( (\S+) (\S+) \)")
for statement in section("NETS"):
    pins = connection.findall(statement.split("+")[0])
    for instance, pin in pins:
        if pin == "clk" and instance in components and components[instance][0].startswith("fakeram7_"):
            clock_nets[instance] = (statement.split()[1], pins)

gate_master = re.compile(r"^ICGx(\d+)(?:p\d+)?(?:DC)?_ASAP7_75t_SL$")
rows = []
problems = []
missing = set()
kinds = {}
gates = set()
for macro in macros:
    if macro not in clock_nets:
        missing.add(macro)
        problems.append(f"{macro} has no clock net")
        continue
    net, pins = clock_nets[macro]
    others = [(instance, pin) for instance, pin in pins if instance != macro]
    if len(others) != 1 or others[0][1] != "GCLK":
        missing.add(macro)
        problems.append(f"{macro} is clocked by net {net} from {', '.join(f'{i}/{p}' for i, p in others) or 'nothing'}, not by a gate of its own")
        continue
    gate = others[0][0]
    master, status, x, y = components[gate]
    match = gate_master.match(master)
    if not match or int(match.group(1)) < arguments.drive:
        missing.add(macro)
        problems.append(f"{macro} is clocked by {gate} of {master}, not an SLVT ICG of drive {arguments.drive} or more")
    if status is None:
        missing.add(macro)
        problems.append(f"{gate} is not placed")
    if gate in gates:
        missing.add(macro)
        problems.append(f"{gate} clocks more than one macro")
    gates.add(gate)
    kinds[master] = kinds.get(master, 0) + 1
    rows.append(f"{macro}\t{gate}\t{master}\t{int(x) / 1000:.3f}\t{int(y) / 1000:.3f}" if status else f"{macro}\t{gate}\t{master}\tnone\tnone")

if arguments.out:
    with open(arguments.out, "w") as out:
        out.write("macro\tgate\tcell\tx_um\ty_um\n" + "\n".join(rows) + "\n")
for problem in problems[:10]:
    print(problem)
if problems:
    fail(f"{len(missing)} of {len(macros)} macros without a placed gate of their own of drive {arguments.drive} or more")
print(f"PASS macro_gates: {len(macros)} macros, each clocked through a placed gate of its own "
      f"({', '.join(f'{count} {master}' for master, count in sorted(kinds.items()))})")
