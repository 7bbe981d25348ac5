#!/usr/bin/env bash
# The workload's switching activity for the placement power check (checks/place_power.py and .tcl):
# a netlist simulated by the simulator with the project's testbench, +test=workload, and dumped as a
# VCD of the whole run, from time 0 to the bench's $finish, the window over which the sign-off counts
# the workload's activity (its workload_ns is the run's length).
#
#   tools/place_power_sim.sh NETLIST WORK
#
# NETLIST is the synthesized netlist (build/PART/synth/lillebaelt_oc.v), whose instance names the
# placed layout keeps. The kit has cell models of the RVT cells only, and a cell works alike in every
# Vt flavour, so a copy of the netlist names the RVT twin of each LVT and SLVT cell, as
# tools/reset_four_state_netlist.sh does; the macros are sim/fakeram7_*.sv. The netlist runs in four
# states from an unknown start with -nospecify, in zero delay, so glitches are not counted (nor does
# the sign-off count them). ID_REVISION (tools/id_revision.sh) gives +id_revision, 0x02 for release
# 1.2; THREADS the simulator's threads, at most 4.
#
# Writes WORK/activity.vcd (about 1 GB for the 1.05 GHz part), WORK/sim.log and WORK/summary.txt.
# Fails (exit 1) on a missing tool or file, a failing bench, a time-out or a dump without the design.
set -euo pipefail
netlist=$(realpath -m "${1:?netlist}")
work=$(realpath -m "${2:?work folder}")
cd "$(dirname "$0")/.."

say() { echo "place power simulation: $*"; }

command -v poppy > /dev/null || { say "poppy is not installed"; exit 1; }
test -s "$netlist" || { say "$netlist is missing"; exit 1; }
threads=${THREADS:-4}
[[ $threads =~ ^[0-9]+$ ]] && [ "$threads" -ge 1 ] || { say "THREADS=$threads is not a count"; exit 1; }
[ "$threads" -le 4 ] || threads=4

source tools/id_revision.sh
revision=$(id_revision) || exit 1

rm -rf "$work"
mkdir -p "$work"

kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
models=()
for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    test -f "$kit/asap7sc7p5t_$file.v" || { say "$kit/asap7sc7p5t_$file.v is missing"; exit 1; }
    models+=("$kit/asap7sc7p5t_$file.v")
done

design=lillebaelt_oc
sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' "$netlist" > "$work/$design.v"
others=$(grep -oE '\b[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' "$work/$design.v" | grep -v '_R$' | sort -u | head -5 || true)
test -z "$others" || { say "cells of no known Vt flavour: $others"; exit 1; }
grep -q "^module $design\b" "$work/$design.v" || { say "$netlist holds no module $design"; exit 1; }

{ printf '%s\n' "${models[@]}"; ls sim/fakeram7_*.sv; echo "$work/$design.v"; echo tb/lillebaelt_oc_tb.sv; } > "$work/files.f"

started=$(date +%s)
status=0
timeout 900 poppy sim -f "$work/files.f" --top lillebaelt_oc_tb --seed 1 -nospecify --threads "$threads" \
    --build-threads "$threads" -vcd "$work/activity.vcd" +test=workload +id_revision="$revision" \
    > "$work/sim.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - started ))
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$work/sim.log" || ! grep -q '^SUMMARY workload:' "$work/sim.log"; then
    say "the workload failed on $netlist (exit $status, $seconds s), see $work/sim.log"
    grep -E '^(MISS|SUMMARY|BENCH)' "$work/sim.log" | head -5 || true
    exit 1
fi

# the dump must hold the design under the bench and end after the run
vcd=$work/activity.vcd
test -s "$vcd" || { say "no dump $vcd"; exit 1; }
definitions=$(grep -a -m1 -n '^\$enddefinitions' "$vcd" | cut -d: -f1 || true)
test -n "$definitions" || { say "$vcd has no end of definitions"; exit 1; }
header=$(head -n "$definitions" "$vcd" | grep -a -E '^\$(timescale|scope module (lillebaelt_oc_tb|dut) )' -A1 || true)
grep -q '^\$scope module lillebaelt_oc_tb \$end' <<< "$header" || { say "$vcd has no scope lillebaelt_oc_tb"; exit 1; }
grep -q '^\$scope module dut \$end' <<< "$header" || { say "$vcd has no scope dut"; exit 1; }
last=$(tail -c 1000000 "$vcd" | grep -a '^#[0-9]' | tail -1 | tr -d '#')
test -n "$last" || { say "$vcd holds no time stamp at its end"; exit 1; }
unit=$(grep -m1 -A1 '^\$timescale' <<< "$header" | tr '\n' ' ' | sed -E 's/.*timescale *([0-9]+ *[a-z]+).*/\1/')

{
    echo "netlist $netlist"
    echo "id_revision $(printf '0x%02x' "$revision")"
    echo "vcd $vcd"
    echo "vcd_bytes $(stat -c %s "$vcd")"
    echo "end_time $last ($unit)"
    echo "seconds $seconds"
    grep -E '^(FIGURE|SUMMARY)' "$work/sim.log"
} > "$work/summary.txt"
say "$(grep -m1 '^SUMMARY' "$work/sim.log")"
say "$vcd, $(( $(stat -c %s "$vcd") / 1000000 )) MB, ends at $last x $unit, with ID revision $(printf '0x%02x' "$revision"), in $seconds s"
