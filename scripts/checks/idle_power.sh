#!/usr/bin/env bash
# Standard-cell power with every track idle against full load, at the same clock
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${IDLE_DIR:-build/checks_physical/idle}
activity_dir=${ACTIVITY_DIR:-build/checks_physical/activity}
export IDLE_TRACK_NETLIST=${IDLE_TRACK_NETLIST:-build/rdc_track/final.v}
export IDLE_TOP_NETLIST=${IDLE_TOP_NETLIST:-build/rdc_cluster/final.v}
export IDLE_TRACK_SPEF=${IDLE_TRACK_SPEF-build/rdc_track/final.spef}
export IDLE_TOP_SPEF=${IDLE_TOP_SPEF-build/rdc_cluster/final.spef}
idle_activity=${IDLE_ACTIVITY:-$activity_dir/idle.saif}
workload_activity=${WORKLOAD_ACTIVITY:-$activity_dir/workload.saif}
limit_pct=15
min_annotated_pct=95

fail() {
    echo "idle_power: FAIL $*"
    exit 1
}

for file in "$IDLE_TRACK_NETLIST" "$IDLE_TOP_NETLIST" "$idle_activity" "$workload_activity" $IDLE_TRACK_SPEF $IDLE_TOP_SPEF; do
    [[ -f $file ]] || fail "$file is missing"
done
mkdir -p "$out"
echo "netlists $IDLE_TOP_NETLIST with $IDLE_TRACK_NETLIST, parasitics ${IDLE_TOP_SPEF:-none} ${IDLE_TRACK_SPEF}"

declare -A power
for run in idle workload; do
    log=$out/power_$run.log
    activity=$idle_activity
    [[ $run == workload ]] && activity=$workload_activity
    IDLE_RUN=$run IDLE_SAIF=$activity IDLE_SCOPE=dut \
        openroad -exit -no_init -threads 3 scripts/checks/idle_power.tcl > "$log" 2>&1 \
        || fail "report_power stopped on the $run run, see $log"
    if grep -q -E 'STA-16[0-9]{2}' "$log"; then
        fail "the parasitics do not match the netlists, see $log"
    fi
    power[$run]=$(awk -v run=$run '$1 == "POWER" && $2 == run {print $4}' "$log")
    annotated=$(awk '$1 == "saif" {print $2}' "$log")
    unannotated=$(awk '$1 == "unannotated" {print $2}' "$log")
    [[ -n ${power[$run]} && -n $annotated && -n $unannotated ]] || fail "could not read power or annotation from $log"
    share=$(awk -v a=$annotated -v u=$unannotated 'BEGIN {printf "%.1f", 100 * a / (a + u)}')
    echo "$run: standard cells ${power[$run]} mW, activity on $annotated of $((annotated + unannotated)) pins ($share%) from $activity"
    awk -v s=$share -v m=$min_annotated_pct 'BEGIN {exit !(s >= m)}' \
        || fail "the $run activity covers $share% of the pins, below $min_annotated_pct%"
done

ratio=$(awk -v i=${power[idle]} -v w=${power[workload]} 'BEGIN {if (w > 0) printf "%.2f", 100 * i / w}')
[[ -n $ratio ]] || fail "full-load power is zero"
verdict=$(awk -v r=$ratio -v l=$limit_pct 'BEGIN {print (r <= l) ? "PASS" : "FAIL"}')
echo "idle_power: $verdict idle ${power[idle]} mW is $ratio% of full load ${power[workload]} mW (limit $limit_pct%), typical corner, macros excluded"
[[ $verdict == PASS ]]
