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
