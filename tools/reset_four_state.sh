#!/usr/bin/env bash
set -euo pipefail
build=$(realpath -m "${1:?build folder}")
rtl_dir=$(realpath -m "${2:-rtl}")
cd "$(dirname "$0")/.."
test -d "$rtl_dir" || { echo "reset four-state: no rtl folder $rtl_dir"; exit 1; }
work=$build/reset_four_state
rm -rf "$work"
mkdir -p "$work"

command -v poppy > /dev/null || { echo "reset four-state: poppy is not installed"; exit 1; }
command -v git > /dev/null || { echo "reset four-state: git is not installed"; exit 1; }

# ID[15:8] that the part and release read
source tools/id_revision.sh
revision=$(id_revision) || exit 1

# the SLVT clock gate, taken from its RVT twin in the kit's cell models
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$cells" || { echo "reset four-state: $cells is missing"; exit 1; }
awk '/^primitive altos_latch \(/ && !done {keep = 1} keep {print} keep && /^endprimitive/ {keep = 0; done = 1}' \
    "$cells" > "$work/icg_sl.v"
awk '/^module ICGx1_ASAP7_75t_R / {keep = 1} keep {sub(/ICGx1_ASAP7_75t_R /, "ICGx1_ASAP7_75t_SL "); print}
    keep && /^endmodule/ {keep = 0}' "$cells" >> "$work/icg_sl.v"
grep -q '^primitive altos_latch' "$work/icg_sl.v" && grep -q '^module ICGx1_ASAP7_75t_SL' "$work/icg_sl.v" \
    || { echo "reset four-state: no clock gate model in $cells"; exit 1; }

simulate() {
    local name=$1 rtl=$2 order=$3 seed=$4
    { ls "$rtl"/*.sv sim/*.sv; echo "$work/icg_sl.v"; echo tests/cases/reset_four_state_tb.sv; } > "$work/$name.f"
    timeout 60 poppy sim -f "$work/$name.f" ${RTL_DEFINES:+$(printf -- ' -D %s' $RTL_DEFINES)} --top reset_four_state_tb \
        --seed "$seed" -nospecify \
        +order="$order" +seed="$seed" +id_revision="$revision" > "$work/$name.log" 2>&1
}

# the design from every power-up order
runs=0
for case in together:1 main_first:1 fabric_first:1 random:1 random:2 random:3; do
    order=${case%:*}
    seed=${case#*:}
    name=good_${order}_$seed
    start=$(date +%s.%N)
    status=0
    simulate "$name" "$rtl_dir" "$order" "$seed" || status=$?
    seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')
    if [ "$status" -ne 0 ] || grep -q '^ERROR' "$work/$name.log" \
        || ! grep -q "^reset four-state check passed: order $order, seed $seed," "$work/$name.log"; then
        echo "reset four-state: order $order, seed $seed failed (exit $status), see $work/$name.log"
        grep -E '^(ERROR|error)' "$work/$name.log" | head -5
        exit 1
    fi
    echo "reset four-state: order $order, seed $seed passed in $seconds s"
    runs=$((runs + 1))
done

# each bad input must fail with its own message
faults=0
expect_failure() {
    local name=$1 message=$2
    local tree=$work/bad_$name
    mkdir -p "$tree/rtl"
    cp "$rtl_dir"/*.sv "$tree/rtl/"
    git init -q "$tree"
    git -C "$tree" apply "$PWD/tests/cases/reset_four_state_$name.patch" \
        || { echo "reset four-state: tests/cases/reset_four_state_$name.patch does not apply"; exit 1; }
    status=0
    simulate "bad_$name" "$tree/rtl" together 1 || status=$?
    if [ "$status" -eq 0 ] || grep -q '^reset four-state check passed' "$work/bad_$name.log"; then
        echo "reset four-state: bad input $name passed, see $work/bad_$name.log"
        exit 1
    fi
    grep -q "^ERROR: .*$message" "$work/bad_$name.log" \
        || { echo "reset four-state: bad input $name failed without '$message'"; tail -5 "$work/bad_$name.log"; exit 1; }
    echo "reset four-state: bad input $name failed as it should ($message)"
    faults=$((faults + 1))
}

expect_failure both_reset "req_ready did not rise"
expect_failure feed_unreset "unknown feed_valid"

echo "reset four-state: $runs runs passed with ID revision $(printf '0x%02x' "$revision"), $faults bad inputs failed"
