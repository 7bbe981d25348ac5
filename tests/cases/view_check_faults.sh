#!/usr/bin/env bash
# The view check must fail on a hand-off folder with a truncated Liberty model and on one
# without a parasitics file. Each bad folder links to the real views and changes one of them.
set -euo pipefail
handoff=${1:?hand-off folder}
work=${2:?work folder}
runner=${3:?command that runs a Tcl script}
design=lillebaelt_oc

bad_folder() {
    local folder=$work/$1
    rm -rf "$folder"
    mkdir -p "$folder"
    for file in "$handoff"/*; do
        ln -s "$(realpath "$file")" "$folder/$(basename "$file")"
    done
    echo "$folder"
}

expect_failure() {
    local name=$1 pattern=$2
    shift 2
    local log=$work/$name.log
    if python3 checks/view_check.py --work "$work/${name}_check" --runner "$runner" "$@" > "$log" 2>&1; then
        echo "fault $name: the check passed"; exit 1
    fi
    grep -q "$pattern" "$log" || { echo "fault $name: no line matches '$pattern'"; tail -5 "$log"; exit 1; }
    echo "fault $name: $(grep -m1 "$pattern" "$log" | cut -c1-160)"
}

# the SS model cut off in the middle, with a checksum that matches the cut file, as if
# the view session had stopped while writing it
folder=$(bad_folder truncated_liberty)
library=$folder/${design}_ss.lib
rm "$library"
head -c "$(( $(stat -c %s "$handoff/${design}_ss.lib") / 2 ))" "$handoff/${design}_ss.lib" > "$library"
rm "$folder/SHA256SUMS"
sed "/ ${design}_ss.lib\$/d" "$handoff/SHA256SUMS" > "$folder/SHA256SUMS"
(cd "$folder" && sha256sum "${design}_ss.lib") >> "$folder/SHA256SUMS"
expect_failure truncated_liberty "^FAIL view_blackbox_ss: .*ended with" \
    --handoff "$folder" --corners ss --modes func --parts flat blackbox

# the TT parasitics left out
folder=$(bad_folder missing_spef)
rm "$folder/${design}_tt.spef"
expect_failure missing_spef "^FAIL view_files: .*${design}_tt.spef" \
    --handoff "$folder" --corners tt --modes func --parts flat

# the TT model's scan_out arcs 20 ps slow, so that its hold slack lies 20 ps above flat timing
# without CRPR. Against flat timing with CRPR, a credit of more than 20 ps would hide it (33 ps
# at scan_out[14] in release 1.1).
folder=$(bad_folder scan_out_slow)
library=$folder/${design}_tt.lib
rm "$library"
python3 - "$handoff/${design}_tt.lib" "$library" <<'SCRIPT'
import re
import sys

text = open(sys.argv[1]).read()


def slower(pin):
    return re.sub(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()([^)]*)\)",
                  lambda table: table[1] + re.sub(r"\d+(?:\.\d+)?", lambda value: f"{float(value[0]) + 20:.2f}", table[2]) + ")",
                  pin[0])


text, pins = re.subn(r'pin\("scan_out\[\d+\]"\)\s*\{.*?\n    \}\n', slower, text, flags=re.S)
if pins != 16:
    sys.exit(f"found {pins} scan_out pins, not 16")
open(sys.argv[2], "w").write(text)
SCRIPT
rm "$folder/SHA256SUMS"
sed "/ ${design}_tt.lib\$/d" "$handoff/SHA256SUMS" > "$folder/SHA256SUMS"
(cd "$folder" && sha256sum "${design}_tt.lib") >> "$folder/SHA256SUMS"
expect_failure scan_out_slow "^FAIL view_model_tt: .*scan output hold" \
    --handoff "$folder" --corners tt --modes func --parts flat blackbox
