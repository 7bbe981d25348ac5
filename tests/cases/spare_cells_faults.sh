#!/usr/bin/env bash
# The spare cell check must fail on copies of a DEF with spares: one without the spare flops,
# one without the spares of the east strip, and one whose tie cell drives a live net.
set -euo pipefail
def=${1:?DEF with spare cells}
work=${2:?work folder}
part=${3:?part}
mkdir -p "$work"

expect_failure() {
    local name=$1 pattern=$2
    local log=$work/$name.log
    if openroad -python -exit -no_splash checks/spare_cells.py --def "$work/$name.def" --part "$part" \
        --pending /dev/null > "$log" 2>&1; then
        echo "fault $name: the check passed"; exit 1
    fi
    grep -q "$pattern" "$log" || { echo "fault $name: no line matches '$pattern'"; tail -5 "$log"; exit 1; }
    echo "fault $name: $(grep -m1 "$pattern" "$log" | cut -c1-160)"
}

# drops the components whose names match, their pins on every net and supply, and corrects the count
drop_cells() {
    local pattern=$1 output=$2
    awk -v pattern="^$pattern\$" '
        /^COMPONENTS / {section = "components"}
        /^END COMPONENTS/ {section = ""}
        section == "components" && $1 == "-" && $2 ~ pattern {dropped++; next}
        {
            line = $0
            while (match(line, /\( [^ ()]+ [^ ()]+ \)/)) {
                split(substr(line, RSTART + 2, RLENGTH - 4), pin, " ")
                if (pin[1] ~ pattern) {
                    line = substr(line, 1, RSTART - 1) substr(line, RSTART + RLENGTH + 1)
                } else {
                    kept = kept substr(line, 1, RSTART + RLENGTH - 1)
                    line = substr(line, RSTART + RLENGTH)
                }
            }
            print kept line
            kept = ""
        }
        END {if (!dropped) exit 1}' "$def" > "$output.body"
    local count
    count=$(awk '/^COMPONENTS / {print $2; exit}' "$def")
    local dropped
    dropped=$(awk -v pattern="^$pattern\$" '/^COMPONENTS /,/^END COMPONENTS/ {if ($1 == "-" && $2 ~ pattern) n++} END {print n + 0}' "$def")
    sed "0,/^COMPONENTS $count ;/s//COMPONENTS $((count - dropped)) ;/" "$output.body" > "$output"
    rm "$output.body"
}

# no spare flop anywhere
drop_cells 'spare_[a-z0-9]+_flop_[0-9]+' "$work/no_flops.def"
expect_failure no_flops "^FAIL spare_reach: .*holds no free flop"

# the east strip without its spares and ties
drop_cells 'spare_east_[a-z0-9]+_[0-9]+' "$work/east_removed.def"
expect_failure east_removed "^FAIL spare_reach: east: "

# the first tie of slice 0 moved onto a live net, which its spares then no longer hold low
tie="( spare_slice0_tie_0 L )"
live=$(awk '/^NETS / {section = 1; next} section && /^    - _[0-9]+_ / {print $2; exit}' "$def")
test -n "$live" || { echo "no live net found in $def"; exit 1; }
awk -v pin="$tie" -v anchor="- $live " '
    /^NETS / {section = 1}
    section && (at = index($0, pin)) {$0 = substr($0, 1, at - 1) substr($0, at + length(pin) + 1); removed++}
    section && (at = index($0, anchor)) == 5 {$0 = substr($0, 1, at + length(anchor) - 1) pin " " substr($0, at + length(anchor)); added++}
    {print}
    END {if (removed != 1 || added != 1) exit 1}' "$def" > "$work/tie_on_live_net.def"
expect_failure tie_on_live_net "^FAIL spare_ties: "
