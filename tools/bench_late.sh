#!/usr/bin/env bash
set -euo pipefail
start_dir=$PWD
cd "$(dirname "$0")/.."
root=$PWD

usage() {
    echo "usage: tools/bench_late.sh [-r RTL_DIR] [-b BENCH_ROOT] [-o OUT_DIR] [-j JOBS] [-l LIST] [-a '+ARG ...'] ['+test=NAME +seed=N +late_sync=PCT' ...]"
    echo "       tools/bench_late.sh --self-test [-r RTL_DIR] [-b BENCH_ROOT] [-o OUT_DIR] [-a '+ARG ...']"
    echo "each argument, and each line of LIST, is one run of BENCH_ROOT/tb/lillebaelt_oc_tb.sv with BENCH_ROOT/tb/oc_late_sync.sv"
    echo "-a adds its plusargs to every run, for example +period_ns=0.833"
    exit 2
}

rtl=$root/rtl
bench=$root
out=$root/build/bench_late
jobs=2
list=
extra=
self_test=0
runs=()
while [ $# -gt 0 ]; do
    case $1 in
        -r) rtl=$(cd "$start_dir" && realpath -m "$2"); shift 2 ;;
        -b) bench=$(cd "$start_dir" && realpath -m "$2"); shift 2 ;;
        -o) out=$(cd "$start_dir" && realpath -m "$2"); shift 2 ;;
        -j) jobs=$2; shift 2 ;;
        -l) list=$(cd "$start_dir" && realpath -m "$2"); shift 2 ;;
        -a) extra=$2; shift 2 ;;
        --self-test) self_test=1; shift ;;
        +*) runs+=("$1"); shift ;;
        -h|--help) usage ;;
        *) echo "bench late: unknown argument $1"; usage ;;
    esac
done
if [ -n "$list" ]; then
    test -f "$list" || { echo "bench late: $list is missing"; exit 1; }
    while IFS= read -r line; do
        line=${line%%#*}
        [ -n "${line// }" ] && runs+=("$line")
    done < "$list"
fi
if [ -n "$extra" ]; then
    for index in "${!runs[@]}"; do
        runs[$index]="${runs[$index]} $extra"
    done
fi
[[ "$jobs" =~ ^[1-4]$ ]] || { echo "bench late: -j takes 1 to 4"; exit 2; }

test -d "$rtl" || { echo "bench late: RTL folder $rtl is missing"; exit 1; }
ls "$rtl"/*.sv > /dev/null 2>&1 || { echo "bench late: no .sv file in $rtl"; exit 1; }
command -v poppy > /dev/null || { echo "bench late: poppy is not installed"; exit 1; }
for file in "$bench/tb/lillebaelt_oc_tb.sv" "$bench/tb/oc_late_sync.sv" sim/fakeram7_64x256.sv sim/fakeram7_128x64.sv; do
    test -f "$file" || { echo "bench late: $file is missing"; exit 1; }
done
mkdir -p "$out"

# the SLVT clock gate, taken from its RVT twin in the kit's cell models
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$cells" || { echo "bench late: $cells is missing"; exit 1; }
awk '/^primitive altos_latch \(/ && !done {keep = 1} keep {print} keep && /^endprimitive/ {keep = 0; done = 1}' \
    "$cells" > "$out/icg_sl.v"
awk '/^module ICGx1_ASAP7_75t_R / {keep = 1} keep {sub(/ICGx1_ASAP7_75t_R /, "ICGx1_ASAP7_75t_SL "); print}
    keep && /^endmodule/ {keep = 0}' "$cells" >> "$out/icg_sl.v"
grep -q '^module ICGx1_ASAP7_75t_SL' "$out/icg_sl.v" || { echo "bench late: no clock gate model in $cells"; exit 1; }

file_list() {
    local dir=$1
    ls "$dir"/*.sv
    ls "$root"/sim/*.sv
    echo "$out/icg_sl.v"
    echo "$bench/tb/lillebaelt_oc_tb.sv"
    echo "$bench/tb/oc_late_sync.sv"
}
file_list "$rtl" > "$out/files.f"

# one run: its log, then one summary line on stdout and in its .result
run_one() {
    local files=$1 plusargs=$2
    local name seed status seconds start verdict late reason
    name=$(echo "$plusargs" | tr -s ' ' | sed 's/^ //; s/ $//; s/+//g; s/ /,/g')
    seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    start=$(date +%s.%N)
    status=0
    # from the bench root, so that its includes are found before the checkout's own tb/
    cd "$bench"
    timeout 300 poppy sim -f "$files" -I "$bench" ${RTL_DEFINES:+$(printf -- ' -D %s' $RTL_DEFINES)} --top lillebaelt_oc_tb \
        --threads 1 --build-threads 1 --seed "${seed:-1}" -nospecify \
        $plusargs > "$out/$name.log" 2>&1 || status=$?
    seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')
    late=$(sed -n 's/^LATE SYNC SUMMARY: \([0-9]*\) late.*/\1/p' "$out/$name.log" | tail -1)
    verdict=PASS
    reason=
    if [ "$status" -eq 124 ]; then
        verdict=FAIL; reason="timed out after 300 s"
    elif grep -q '^LATE SYNC ERROR' "$out/$name.log"; then
        verdict=FAIL; reason=$(grep -m1 '^LATE SYNC ERROR' "$out/$name.log")
    elif [ "$(grep -v '^LATE SYNC' "$out/$name.log" | tail -1)" != "BENCH PASS" ] \
        || grep -q -e '^BENCH FAIL' -e '^ERROR' -e '^FATAL' "$out/$name.log" || [ "$status" -ne 0 ]; then
        verdict=FAIL
        reason=$(grep -m1 -e '^MISS' -e '^ERROR' -e '^FATAL' -e 'error:' "$out/$name.log" || true)
        [ -n "$reason" ] || reason="exit $status, last line: $(tail -1 "$out/$name.log")"
    elif [ -z "$late" ]; then
        verdict=FAIL; reason="no LATE SYNC SUMMARY line"
    fi
    printf '%s  %-50s late %5s  %6s s  %s\n' "$verdict" "$name" "${late:--}" "$seconds" "$reason" \
        | tee "$out/$name.result"
}
export -f run_one
export out root bench

if [ "$self_test" -eq 1 ]; then
    # a design whose synchronizer has another name leaves the bind with nothing to match
    bad=$out/self_test_rtl
    rm -rf "$bad"
    mkdir -p "$bad"
    cp "$rtl"/*.sv "$bad/"
    sed -i 's/\boc_sync\b/oc_sync_renamed/g' "$bad"/*.sv
    file_list "$bad" > "$out/self_test.f"
    line=$(run_one "$out/self_test.f" "+test=latency +seed=1 +late_sync=50 +self_test=unbound $extra")
    echo "$line"
    case $line in
        FAIL*"matched no oc_sync"*) echo "bench late: self-test passed, an unmatched bind fails the run" ;;
        *) echo "bench late: self-test failed, the unmatched bind was not reported"; exit 1 ;;
    esac
    line=$(run_one "$out/files.f" "+test=reset_fabric +seed=1 +late_sync=50 +self_test=acts $extra")
    echo "$line"
    late=$(echo "$line" | awk '{print $4}')
    case $line in
        PASS*) ;;
        *) echo "bench late: self-test failed, the run with late resolutions did not pass"; exit 1 ;;
    esac
    [ "$late" -gt 0 ] || { echo "bench late: self-test failed, no late resolution at 50%"; exit 1; }
    echo "bench late: self-test passed, $late late resolutions at 50%"
    exit 0
fi

[ "${#runs[@]}" -gt 0 ] || { echo "bench late: no run given"; usage; }
rm -f "$out"/*.result
printf '%s\0' "${runs[@]}" | xargs -0 -P "$jobs" -I{} bash -c 'run_one "$out/files.f" "$1"' _ {}

total=$(cat "$out"/*.result | wc -l)
failed=$(cat "$out"/*.result | awk '/^FAIL/ {n++} END {print n + 0}')
[ "$total" -eq "${#runs[@]}" ] || { echo "bench late: ${#runs[@]} runs asked, $total reported"; exit 1; }
echo "$((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
