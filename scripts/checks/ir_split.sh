#!/usr/bin/env bash
# Static IR drop of each level against its share of the 3% per rail
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${IR_DIR:-build/checks_physical/ir}
track_db=${IR_TRACK_DB:-build/rdc_track/final.odb}
track_spef=${IR_TRACK_SPEF-build/rdc_track/final.spef}
top_db=${IR_TOP_DB:-build/rdc_cluster/final.odb}
top_spef=${IR_TOP_SPEF-build/rdc_cluster/final.spef}
activity=${IR_SAIF:-build/checks_physical/activity/workload.saif}
supply=1.2
total_limit=3.0
openroad_cmd="openroad -exit -no_init -threads 3"

fail() {
    for net in VDD VSS; do
        echo "ir_split_$net: FAIL $*"
    done
    exit 1
}

# Limits per level, from the locked limit files
limit_of() {
    sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' "$1" | head -1
}
track_limit=$(limit_of signoff/rdc_track.limits.toml)
top_limit=$(limit_of signoff/rdc_cluster.limits.toml)
[[ -n $track_limit && -n $top_limit ]] || fail "no ir_drop_pct in the limit files"

for file in "$track_db" "$top_db" "$activity" build/rdc_track/views/rdc_track_typ.lib $track_spef $top_spef; do
    [[ -f $file ]] || fail "$file is missing"
done
mkdir -p "$out"
echo "track $track_db ${track_spef:-without parasitics}, top $top_db ${top_spef:-without parasitics}, activity $activity"

# Track, then the top with the tracks' currents
export IR_DIR=$out IR_TRACK_DB=$track_db IR_TRACK_SPEF=$track_spef IR_TOP_DB=$top_db IR_TOP_SPEF=$top_spef
export IR_SAIF=$activity IR_SCOPE=dut
$openroad_cmd scripts/checks/ir_track.tcl > "$out/track.log" 2>&1 \
    || fail "track analysis stopped ($(grep -m1 -E '^(Error|\[ERROR)' "$out/track.log")), see $out/track.log"
IR_TRACK_POWERS=$(awk '$1 == "TRACK_POWER" {print $2, $3}' "$out/track.log" | tr '\n' ' ')
export IR_TRACK_POWERS
[[ $(wc -w <<< "$IR_TRACK_POWERS") -eq 8 ]] || fail "expected the power of four tracks, got: $IR_TRACK_POWERS"
$openroad_cmd scripts/checks/ir_top.tcl > "$out/top.log" 2>&1 \
    || fail "top analysis stopped ($(grep -m1 -E '^(Error|\[ERROR)' "$out/top.log")), see $out/top.log"

# Worst drop of each analysis, in percent of the supply
drops() {
    awk -v supply=$supply '
        $1 == "IR_BEGIN" {level = $2; name = $3; net = $4; drop = ""}
        /^Worstcase IR drop/ {drop = $(NF - 1)}
        $1 == "IR_END" {
            if (drop == "") {print "unread", level, name, net; next}
            printf "%s %s %s %.4f\n", level, name, net, 100 * drop / supply
        }' "$@"
}
drops "$out/track.log" "$out/top.log" > "$out/drops.txt"
grep -q "^unread" "$out/drops.txt" && fail "an analysis printed no worst drop, see $out/drops.txt"
cat "$out/drops.txt"

failures=0
for net in VDD VSS; do
    track_drop=$(awk -v net=$net '$1 == "track" && $3 == net && $4 > worst {worst = $4; name = $2} END {if (name != "") printf "%.3f %s", worst, name}' "$out/drops.txt")
    top_drop=$(awk -v net=$net '$1 == "top" && $3 == net {printf "%.3f", $4}' "$out/drops.txt")
    [[ $(wc -w <<< "$track_drop") -eq 2 && -n $top_drop ]] || fail "missing a $net figure in $out/drops.txt"
    read -r track_pct track_name <<< "$track_drop"
    verdict=$(awk -v t=$track_pct -v tl=$track_limit -v pl=$top_limit -v l=$total_limit -v top=$top_drop \
        'BEGIN {print (t <= tl && top <= pl && t + top <= l) ? "PASS" : "FAIL"}')
    sum=$(awk -v t=$track_pct -v p=$top_drop 'BEGIN {printf "%.3f", t + p}')
    [[ $verdict == PASS ]] || failures=$((failures + 1))
    echo "ir_split_$net: $verdict track $track_pct% ($track_name, limit $track_limit%), top $top_drop% (limit $top_limit%), sum $sum% (limit $total_limit%)"
done
[[ $failures -eq 0 ]]
