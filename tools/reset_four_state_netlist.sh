#!/usr/bin/env bash
set -euo pipefail
netlist=$(realpath -m "${1:?netlist}")
work=$(realpath -m "${2:?work folder}")
cd "$(dirname "$0")/.."
rm -rf "$work"
mkdir -p "$work"

say() { echo "reset four-state netlist: $*"; }

command -v poppy > /dev/null || { say "poppy is not installed"; exit 1; }
test -s "$netlist" || { say "$netlist is missing"; exit 1; }
threads=${THREADS:-2}

# ID[15:8] that the part and release read
source tools/id_revision.sh
revision=$(id_revision) || exit 1

kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
models=()
for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    test -f "$kit/asap7sc7p5t_$file.v" || { say "$kit/asap7sc7p5t_$file.v is missing"; exit 1; }
    models+=("$kit/asap7sc7p5t_$file.v")
done

# the kit has models of the RVT cells only, and a cell works alike in every Vt flavour, so the copy of the
# netlist names the RVT twin of each LVT and SLVT cell
design=lillebaelt_oc
sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' "$netlist" > "$work/$design.v"
others=$(grep -oE '\b[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' "$work/$design.v" | grep -v '_R$' | sort -u | head -5 || true)
test -z "$others" || { say "cells of no known Vt flavour: $others"; exit 1; }

# every sequential family in the netlist must have passed the cell check
grep -oE '^\s*(DFF|SDF|ICG|DLL|DHL)[A-Za-z0-9]*_ASAP7_75t_R\b' "$work/$design.v" | sed 's/^ *//' \
    | sort | uniq -c > "$work/sequential_cells.txt"
test -s "$work/sequential_cells.txt" || { say "no sequential cells in $netlist"; exit 1; }
unchecked=$(awk '{print $2}' "$work/sequential_cells.txt" | sed -E 's/x[0-9p]+(DC)?_ASAP7_75t_R$//' \
    | grep -vxE 'DFFHQN|SDFH|ICG|DLL' | sort -u | tr '\n' ' ' || true)
test -z "$unchecked" || { say "no four-state cell check for $unchecked"; exit 1; }
say "sequential cells: $(awk '{printf "%s%s %s", (NR > 1 ? ", " : ""), $2, $1}' "$work/sequential_cells.txt")"

simulate() {
    local name=$1 top=$2
    shift 2
    timeout 600 poppy sim -f "$work/$name.f" --top "$top" --seed 1 -nospecify --threads "$threads" \
        --build-threads "$threads" "$@" > "$work/$name.log" 2>&1
}

# the kit's sequential models in four states
printf '%s\n' "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" tests/cases/reset_four_state_cells_tb.sv > "$work/cells.f"
status=0
simulate cells reset_four_state_cells_tb || status=$?
if [ "$status" -ne 0 ] || grep -q '^ERROR' "$work/cells.log" || ! grep -q '^cell check passed' "$work/cells.log"; then
    say "cell check failed (exit $status), see $work/cells.log"
    grep '^ERROR' "$work/cells.log" | head -5 || true
    exit 1
fi
say "$(grep '^cell check passed' "$work/cells.log")"

netlist_run() {
    local name=$1 copy=$2
    shift 2
    { printf '%s\n' "${models[@]}"; ls sim/fakeram7_*.sv; echo "$copy"; echo tests/cases/reset_four_state_netlist_tb.sv; } \
        > "$work/$name.f"
    simulate "$name" reset_four_state_netlist_tb "$@"
}

misses() {
    grep -o 'miss: .*' "$1" | awk '!seen[$0]++' || true
}

# the netlist from every power-up order, at three hclk phases
started=$(date +%s)
failed=0
runs=0
for order in together main_first fabric_first; do
    for phase in 0.337 1.05 1.71; do
        name=${order}_$phase
        start=$(date +%s.%N)
        status=0
        netlist_run "$name" "$work/$design.v" +order="$order" +hclk_phase="$phase" +id_revision="$revision" || status=$?
        seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')
        if [ "$status" -ne 0 ] || grep -q '^ERROR' "$work/$name.log" \
            || ! grep -q "^reset four-state netlist check passed: order $order," "$work/$name.log"; then
            say "order $order, hclk phase $phase ns failed (exit $status) in $seconds s, see $work/$name.log"
            grep '^ERROR' "$work/$name.log" | grep -v 'miss: ' | head -5 || true
            misses "$work/$name.log"
            failed=$((failed + 1))
            continue
        fi
        say "order $order, hclk phase $phase ns passed in $seconds s: $(grep -m1 ' samples, ' "$work/$name.log")"
        runs=$((runs + 1))
    done
done

# a synchronizer that never sees rst_n leaves the main domain unknown, which must fail
fault=tests/cases/reset_four_state_netlist_cut.sed
sed -f "$fault" "$work/$design.v" > "$work/bad_cut.v"
if cmp -s "$work/$design.v" "$work/bad_cut.v"; then
    say "$fault changes nothing in $netlist"
    exit 1
fi
status=0
netlist_run bad_cut "$work/bad_cut.v" +order=together +id_revision="$revision" || status=$?
if [ "$status" -eq 0 ] || grep -q '^reset four-state netlist check passed' "$work/bad_cut.log"; then
    say "bad input cut passed, see $work/bad_cut.log"
    exit 1
fi
grep -q 'miss: feed_valid unknown' "$work/bad_cut.log" \
    || { say "bad input cut failed without a miss at feed_valid"; tail -5 "$work/bad_cut.log"; exit 1; }
say "bad input cut failed as it should (exit $status)"
misses "$work/bad_cut.log"

say "$runs runs passed, $failed failed, with ID revision $(printf '0x%02x' "$revision"), in $(( $(date +%s) - started )) s"
test "$failed" -eq 0
