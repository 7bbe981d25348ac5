#!/usr/bin/env bash
# checks/power_shares.py must pass on a sign-off folder and fail on copies of it with bad inputs:
# a report.json without power_mw (tests/cases/power_shares_no_power_mw.json, release 1.1's power run
# with that figure taken out), an instances.tsv cut inside a line, one cut after a whole line, an
# activity file that is missing, and limits whose macro adder is not the run's.
# Exits 0 only if the good folder passes and every bad one fails with its message.
#
#   bash tests/cases/power_shares_faults.sh SIGNOFF_DIR LIMITS WORK
#   bash tests/cases/power_shares_faults.sh build/signoff_power_11 signoff/lillebaelt_oc.limits.toml build/power_shares_faults
set -euo pipefail
signoff=$(realpath -m "${1:?sign-off output folder}")
limits=${2:?limits file}
work=$(realpath -m "${3:?work folder}")
cd "$(dirname "$0")/../.."
python=${PYTHON:-python3}

for file in report.json power/instances.tsv power/clocks.log power/power.log activity/activity.tcl; do
    test -s "$signoff/$file" || { echo "power shares faults: $signoff/$file is missing"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# a copy of the folder whose files are links to the real ones
copy() {
    local name=$1
    mkdir -p "$work/$name/power" "$work/$name/activity"
    ln -s "$signoff/report.json" "$work/$name/report.json"
    for file in "$signoff"/power/*; do ln -s "$file" "$work/$name/power/"; done
    ln -s "$signoff/activity/activity.tcl" "$work/$name/activity/activity.tcl"
}

run() {
    local name=$1 folder=$2 with_limits=$3
    "$python" checks/power_shares.py --signoff "$folder" --limits "$with_limits" > "$work/$name.log" 2>&1
}

# the real folder passes
if ! run good "$signoff" "$limits"; then
    echo "power shares faults: the good folder $signoff fails"; tail -3 "$work/good.log"; exit 1
fi
echo "power shares faults: good folder passes: $(grep '^PASS' "$work/good.log")"

failures=0
expect_failure() {
    local name=$1 pattern=$2 folder=$3 with_limits=${4:-$limits}
    if run "$name" "$folder" "$with_limits"; then
        echo "power shares faults: $name passed, it must fail"; failures=$((failures + 1)); return
    fi
    if ! grep -q "$pattern" "$work/$name.log"; then
        echo "power shares faults: $name failed without '$pattern'"; tail -3 "$work/$name.log"
        failures=$((failures + 1)); return
    fi
    echo "power shares faults: $name fails as it must: $(grep -m1 '^FAIL' "$work/$name.log" | cut -c1-160)"
}

copy no_power_mw
rm "$work/no_power_mw/report.json"
cp tests/cases/power_shares_no_power_mw.json "$work/no_power_mw/report.json"
expect_failure no_power_mw "has no figure power_mw" "$work/no_power_mw"

copy cut_in_line
rm "$work/cut_in_line/power/instances.tsv"
head -c $(( $(stat -c %s "$signoff/power/instances.tsv") / 2 )) "$signoff/power/instances.tsv" > "$work/cut_in_line/power/instances.tsv"
expect_failure cut_in_line "instances.tsv:[0-9]*: .*fields, not 6\|cannot parse the powers" "$work/cut_in_line"

copy cut_at_line
rm "$work/cut_at_line/power/instances.tsv"
head -n 200000 "$signoff/power/instances.tsv" > "$work/cut_at_line/power/instances.tsv"
expect_failure cut_at_line "not in instances.tsv\|report.json's" "$work/cut_at_line"

copy no_activity
rm "$work/no_activity/activity/activity.tcl"
expect_failure no_activity "cannot read the activity" "$work/no_activity"

printf '[power]\nmacro_mw.fakeram7_64x256 = 2.5\nmacro_mw.fakeram7_128x64 = 1.5\n' > "$work/other_limits.toml"
expect_failure other_limits "the limits are not those of the run" "$signoff" "$work/other_limits.toml"

if [ "$failures" -ne 0 ]; then
    echo "power shares faults: $failures bad inputs not caught"
    exit 1
fi
echo "power shares faults: 5 bad inputs caught"
