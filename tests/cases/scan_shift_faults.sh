#!/usr/bin/env bash
# Runs the scan shift simulation on a listing and a netlist with one planted fault each
# and requires it to fail on exactly the chains that the fault touches.
set -euo pipefail
build=${1:?build folder}
design=${2:-lillebaelt_oc}
netlist=$build/scan_shift/$design.v
chains=$build/scan_chains.txt
work=$build/scan_shift_faults
mkdir -p "$work"
for file in "$netlist" "$chains"; do
    test -f "$file" || { echo "$file is missing"; exit 1; }
done

expect_failure() {
    local name=$1 summary=$2
    shift 2
    local log=$work/$name.log
    if python3 checks/scan_shift.py "$@" > "$log" 2>&1; then
        echo "fault $name: the simulation passed"; exit 1
    fi
    grep -qx "$summary" "$log" || { echo "fault $name: expected '$summary'"; grep -v '^PASS' "$log" | tail -5; exit 1; }
    for chain in "${chains_hit[@]}"; do
        grep -q "^FAIL scan_shift_chain_$chain:" "$log" || { echo "fault $name: chain $chain did not fail"; exit 1; }
    done
    echo "fault $name: chains ${chains_hit[*]} failed as they should"
}

# the listing leaves out the third flop of chain 5, so it gives one shift too few; the
# simulator build of the good run is used again
awk '$1 == 5 && $4 == "flop" && ++count == 3 {next} {print}' "$chains" > "$work/short_chains.txt"
chains_hit=(5)
expect_failure short "15 passed, 1 failed" --netlist "$netlist" --chains "$work/short_chains.txt" --work "$build/scan_shift"

# flop 100 of chain 2 and flop 200 of chain 9 trade scan inputs, so each chain continues on the other
first=$(awk '$1 == 2 && $4 == "flop" && ++count == 100 {gsub(/\\/, "", $2); print $2; exit}' "$chains")
second=$(awk '$1 == 9 && $4 == "flop" && ++count == 200 {gsub(/\\/, "", $2); print $2; exit}' "$chains")
test -n "$first" && test -n "$second" || { echo "chains 2 and 9 are too short in $chains"; exit 1; }
awk -v first="$first" -v second="$second" '
    function scan_input() {
        at = index($0, ".SI(")
        if (!at) return ""
        rest = substr($0, at + 4)
        return substr(rest, 1, index(rest, ")") - 1)
    }
    /^ [A-Za-z_]/ {inst = $2; sub(/^\\/, "", inst)}
    NR == FNR {if (inst == first || inst == second) {net = scan_input(); if (net != "") found[inst] = net}; next}
    (inst == first || inst == second) && scan_input() != "" {
        swap = inst == first ? found[second] : found[first]
        $0 = substr($0, 1, at + 3) swap substr($0, at + 4 + length(scan_input()))
        swapped++
    }
    {print}
    END {if (swapped != 2) exit 1}' "$netlist" "$netlist" > "$work/swapped.v"
chains_hit=(2 9)
expect_failure swap "14 passed, 2 failed" --netlist "$work/swapped.v" --chains "$chains" --work "$work/swap"
