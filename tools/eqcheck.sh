#!/usr/bin/env bash
# usage: eqcheck.sh [--expect-fail SED_SCRIPT] NETLIST SYNTH_DIR WORK_DIR
set -u -o pipefail

fail() {
    echo "eqcheck: $*" >&2
    exit 1
}

fault=""
if [ "${1:-}" = "--expect-fail" ]; then
    fault=${2:-}
    shift 2 || fail "--expect-fail needs a sed script"
    [ -f "$fault" ] || fail "no fault script $fault"
    fault=$(realpath "$fault")
fi
[ $# -eq 3 ] || fail "usage: eqcheck.sh [--expect-fail SED_SCRIPT] NETLIST SYNTH_DIR WORK_DIR"
netlist=$1
synth_dir=$2
work=$3

for name in DESIGN RTL_FILES NUM_COLLECTORS PLATFORM_DIR THREADS EQUIV_WALL_S SCAN_ENABLE SCAN_OUTPUTS; do
    [ -n "${!name:-}" ] || fail "$name is not set"
done
for tool in gatesyn eqcheck python3 sed; do
    command -v $tool > /dev/null || fail "missing tool: $tool"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$synth_dir/stages/hints.lec" ] || fail "no stages in $synth_dir (synthesis without -stages?)"
for file in $RTL_FILES; do
    [ -f "$file" ] || fail "no rtl file $file"
done

# eqcheck refuses links in its paths and inputs beside its job, so it runs in the
# resolved work folder with every input one folder below
rtl=$(realpath $RTL_FILES) || fail "cannot resolve the rtl files"
netlist=$(realpath "$netlist")
synth_dir=$(realpath "$synth_dir")
mkdir -p "$work" || fail "cannot make $work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out" "$work/ref.log" "$work/summary.txt"
mkdir -p "$work/in"

# libraries of the flavours in use, and of the macros
lib_dir=$(realpath "$PLATFORM_DIR/lib/NLDM") || fail "no libraries in $PLATFORM_DIR"
flavours=$(cat "$netlist" $rtl | grep -o -E '_ASAP7_75t_(SL|L|R)\b' | sort -u | sed 's/_ASAP7_75t_//; s/^SL$/SLVT/; s/^L$/LVT/; s/^R$/RVT/')
[ -n "$flavours" ] || fail "no standard cells found in $netlist"
libs=()
for flavour in $flavours; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        found=("$lib_dir"/asap7sc7p5t_${group}_${flavour}_SS_nldm_[0-9]*.lib*)
        [ ${#found[@]} -eq 1 ] && [ -f "${found[0]}" ] || fail "expected one library for $group $flavour, found ${#found[@]}"
        libs+=("${found[0]}")
    done
done
for macro in $(grep -o -h -E '\bfakeram7_[0-9]+x[0-9]+\b' "$netlist" $rtl | sort -u); do
    [ -f "$lib_dir/$macro.lib" ] || fail "no library for $macro"
    libs+=("$lib_dir/$macro.lib")
done

# scan netlists are proved in functional mode with the scan outputs taken off both sides
scan=0
grep -q -E '^ *SDF[A-Za-z0-9]*_ASAP7_75t_' "$netlist" && scan=1
removed=()
if [ $scan -eq 1 ]; then
    for port in $SCAN_OUTPUTS; do removed+=(--remove-port "$port"); done
fi

# reference
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
defines=()
for name in ${RTL_DEFINES:-}; do defines+=(-D "$name"); done
gatesyn ref --top "$DESIGN" -G NUM_COLLECTORS="$NUM_COLLECTORS" "${defines[@]}" "${lib_args[@]}" "${removed[@]}" \
    --threads "$THREADS" -o "$work/in/ref.v" --findings "$work/in/ref.found" $rtl > "$work/ref.log" 2>&1 \
    || { tail -n 20 "$work/ref.log"; fail "reference failed, see $work/ref.log"; }
[ -f "$work/in/ref.v" ] && [ -f "$work/in/ref.v.boxes" ] || fail "reference not written"
if grep -q '^stop' "$work/in/ref.found"; then
    fail "reference stopped: $(grep '^stop' "$work/in/ref.found" | head -n 3)"
fi

# netlist copy, with each scan output made an inner wire
if [ $scan -eq 1 ]; then
    python3 - "$netlist" "$work/in/net.v" $SCAN_OUTPUTS << 'EOF' || fail "cannot take the scan outputs off $netlist"
import re, sys
source, target, *ports = sys.argv[1:]
text = open(source).read()
header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
if not header:
    sys.exit("no module header")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"not ports of the netlist: {' '.join(missing)}")
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]
for port in ports:
    pattern = rf"^(\s*)output(\s*\[\d+:\d+\])?\s+{re.escape(port)}\s*;"
    text, count = re.subn(pattern, rf"\1wire\2 {port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no output declaration of {port}")
open(target, "w").write(text)
EOF
else
    cp "$netlist" "$work/in/net.v" || fail "cannot copy $netlist"
fi

# planted fault
if [ -n "$fault" ]; then
    cp "$work/in/net.v" "$work/in/clean.v"
    sed -i -f "$fault" "$work/in/net.v" || fail "fault script failed"
    cmp -s "$work/in/clean.v" "$work/in/net.v" && fail "fault script $fault changed nothing"
    rm "$work/in/clean.v"
fi

cp -r "$synth_dir/stages" "$work/in/stages" || fail "cannot copy the stages"

# job
constants=""
[ $scan -eq 1 ] && constants="constants: {$SCAN_ENABLE: 0}"
quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" << EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
$constants
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $THREADS
budget_wall_s: $EQUIV_WALL_S
EOF

# proof
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

verdict=$(python3 - "$work/report.json" << 'EOF'
import json, sys
try:
    report = json.load(open(sys.argv[1]))
    print(report["verdict"], report["exit_code"], report["comparison"]["differences_found"])
except (OSError, ValueError, KeyError, TypeError) as error:
    print("unreadable", error)
EOF
)
read -r name code differences rest <<< "$verdict"

{
    echo "netlist $netlist"
    echo "sha256 $(sha256sum "$netlist" | cut -d' ' -f1)"
    echo "scan $scan"
    echo "fault ${fault:-none}"
    echo "exit $status"
    echo "verdict $verdict"
    echo "seconds $seconds"
    grep -h 'Verdict:' "$work/eqcheck.out" | sed 's/^.*Verdict: /claim /'
} > "$work/summary.txt"
cat "$work/summary.txt"

if [ -n "$fault" ]; then
    if [ $status -eq 1 ] && [ "$name" = "NOT-EQUIVALENT" ] && [ "$code" = 1 ] && [ "${differences:-0}" -gt 0 ] 2> /dev/null; then
        echo "eqcheck: the planted fault was found ($differences differences)"
        exit 0
    fi
    tail -n 20 "$work/eqcheck.out"
    fail "the planted fault was not found as a difference (exit $status)"
fi
if [ $status -ne 0 ] || [ "$name" != "EQUIVALENT" ] || [ "$code" != 0 ]; then
    tail -n 20 "$work/eqcheck.out"
    fail "not proved equivalent (exit $status), see $work"
fi
echo "eqcheck: equivalent"
