#!/usr/bin/env bash
# checks/place_power.py and checks/place_power.tcl must fail, never report a power, on an activity
# file that is missing and on one that reaches too few pins: tests/cases/place_power_ports_only.vcd
# holds four ports of the design under the right scope and nothing else. Exits 0 only if both fail
# with their messages.
#
#   bash tests/cases/place_power_faults.sh DB LIMITS WORK 'RUNNER'
#   bash tests/cases/place_power_faults.sh build/lillebaelt_oc_lp/3_place.odb signoff/lillebaelt_oc_lp.limits.toml \
#       build/lillebaelt_oc_lp/place_power_faults '$(PNR_RUN)'
set -euo pipefail
db=${1:?placed database}
limits=${2:?limits file}
work=${3:?work folder}
runner=${4:?command that runs an OpenROAD Tcl script}
cd "$(dirname "$0")/../.."
python=${PYTHON:-python3}
test -s "$db" || { echo "place power faults: $db is missing"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

failures=0
expect_failure() {
    local name=$1 pattern=$2 activity=$3
    if "$python" checks/place_power.py --db "$db" --activity "$activity" --limits "$limits" --work "$work/$name" \
        --runner "$runner" > "$work/$name.log" 2>&1; then
        echo "place power faults: $name passed, it must fail"; failures=$((failures + 1)); return
    fi
    if grep -q '^PASS\|place_power: total_mw' "$work/$name.log" "$work/$name/place_power.log" 2> /dev/null; then
        echo "place power faults: $name reported a power"; failures=$((failures + 1)); return
    fi
    if ! grep -q "$pattern" "$work/$name.log"; then
        echo "place power faults: $name failed without '$pattern'"; tail -3 "$work/$name.log"
        failures=$((failures + 1)); return
    fi
    echo "place power faults: $name fails as it must: $(grep -m1 '^FAIL' "$work/$name.log" | cut -c1-200)"
}

expect_failure missing "the activity file .* is missing or empty" "$work/no_such_activity.vcd"
expect_failure ports_only "reaches [0-9]* of [0-9]* signal pins of the netlist's cells .* under the" \
    tests/cases/place_power_ports_only.vcd

if [ "$failures" -ne 0 ]; then
    echo "place power faults: $failures bad inputs not caught"
    exit 1
fi
echo "place power faults: 2 bad inputs caught"
