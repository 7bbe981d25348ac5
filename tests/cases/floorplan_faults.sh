#!/usr/bin/env bash
# Plants one floorplan fault at a time in a copy of the placed DEF and requires the
# floorplan check to fail on exactly that item.
set -euo pipefail
build=${1:?build folder}
part=${2:?part}
work=$build/floorplan_faults
mkdir -p "$work"

expect_failure() {
    local name=$1 item=$2
    shift 2
    local log=$work/$name.log
    if openroad -python -exit checks/floorplan_check.py --floorplan "$build/1_floorplan.def" \
        --part "$part" --pending /dev/null "$@" > "$log" 2>&1; then
        echo "fault $name: the check passed"; exit 1
    fi
    grep -q "^FAIL $item:" "$log" || { echo "fault $name: $item did not fail"; tail -5 "$log"; exit 1; }
    echo "fault $name: $item failed as it should"
}

# a north-band macro turned to N faces its address end away from the centre band
sed -E '0,/(element_bank\\\[0\\\]\.u_bank\.slice\\\[0\\\]\.u_sram\.u_macro fakeram7_64x256 \+ FIXED \( [0-9]+ [0-9]+ \)) S ;/s//\1 N ;/' \
    "$build/3_place.def" > "$work/orientation.def"
expect_failure orientation floorplan_macro_orientation --placed "$work/orientation.def"

# req_valid moved from the west edge to the east edge
width=$(awk '/^DIEAREA/ {print $7; exit}' "$build/3_place.def")
awk -v width="$width" '
    /^    - req_valid \+ NET/ {pin = 1}
    pin && /\+ FIXED/ {sub(/\( [0-9]+ /, "( " width - 42 " "); pin = 0}
    {print}' "$build/3_place.def" > "$work/pin.def"
expect_failure pin floorplan_pin_edges --placed "$work/pin.def"

# scan faults go into a copy of the stitched DEF, checked against the stage's listing
chains=$build/scan_chains.txt
for file in "$build/4_scan.def" "$chains"; do
    test -f "$file" || { echo "$file is missing"; exit 1; }
done

# moves pins between nets by plain string search, since DEF names hold brackets and dollars
move_pin() {
    local pin=$1 anchor=$2 output=$3
    awk -v pin="$pin" -v anchor="$anchor" '
        at = index($0, pin) {$0 = substr($0, 1, at - 1) substr($0, at + length(pin) + 1); removed++}
        anchor != "" && (at = index($0, anchor)) {$0 = substr($0, 1, at + length(anchor)) pin " " substr($0, at + length(anchor) + 1); added++}
        {print}
        END {if (removed != 1 || (anchor != "" && added != 1)) exit 1}' "$build/4_scan.def" > "$output"
}

# the flop after the lockup latch takes its data straight from the clk flop before the latch
lockup=$(awk '$4 == "lockup" {print $2; exit}' "$chains")
after=$(awk -v lockup="$lockup" 'found {print $2; exit} $2 == lockup {found = 1}' "$chains")
test -n "$lockup" && test -n "$after" || { echo "no lockup latch with a flop after it in $chains"; exit 1; }
move_pin "( $after SI )" "( $lockup D )" "$work/lockup.def"
expect_failure lockup floorplan_scan_lockups --placed "$build/3_place.def" --scan "$work/lockup.def" --chains "$chains"

# the tenth flop of chain 3 loses its scan input
cut=$(awk '$1 == 3 && $4 == "flop" && ++count == 10 {print $2; exit}' "$chains")
test -n "$cut" || { echo "chain 3 has no tenth flop in $chains"; exit 1; }
move_pin "( $cut SI )" "" "$work/cut.def"
expect_failure cut floorplan_scan_chains --placed "$build/3_place.def" --scan "$work/cut.def" --chains "$chains"
