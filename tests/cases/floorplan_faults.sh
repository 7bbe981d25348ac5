#!/usr/bin/env bash
# Plants one floorplan fault at a time in a copy of the placed DEF and requires the
# floorplan check to fail on exactly that item.
set -euo pipefail
build=${1:?build folder}
work=$build/floorplan_faults
mkdir -p "$work"

expect_failure() {
    local name=$1 item=$2
    local log=$work/$name.log
    if openroad -python -exit checks/floorplan_check.py --floorplan "$build/1_floorplan.def" \
        --placed "$work/$name.def" --pending /dev/null > "$log" 2>&1; then
        echo "fault $name: the check passed"; exit 1
    fi
    grep -q "^FAIL $item:" "$log" || { echo "fault $name: $item did not fail"; tail -5 "$log"; exit 1; }
    echo "fault $name: $item failed as it should"
}

# a north-band macro turned to N faces its address end away from the centre band
sed -E '0,/(element_bank\\\[0\\\]\.u_bank\.slice\\\[0\\\]\.u_sram\.u_macro fakeram7_64x256 \+ FIXED \( [0-9]+ [0-9]+ \)) S ;/s//\1 N ;/' \
    "$build/3_place.def" > "$work/orientation.def"
expect_failure orientation floorplan_macro_orientation

# req_valid moved from the west edge to the east edge
width=$(awk '/^DIEAREA/ {print $7; exit}' "$build/3_place.def")
awk -v width="$width" '
    /^    - req_valid \+ NET/ {pin = 1}
    pin && /\+ FIXED/ {sub(/\( [0-9]+ /, "( " width - 42 " "); pin = 0}
    {print}' "$build/3_place.def" > "$work/pin.def"
expect_failure pin floorplan_pin_edges
