#!/usr/bin/env bash
# Gate-level activity of the idle and workload runs on the final netlists
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${ACTIVITY_DIR:-build/checks_physical/activity}
track_netlist=${IDLE_TRACK_NETLIST:-build/rdc_track/final.v}
top_netlist=${IDLE_TOP_NETLIST:-build/rdc_cluster/final.v}
platform_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period_ns=7.5

fail() {
    echo "idle_activity: FAIL $*"
    exit 1
}

for file in "$track_netlist" "$top_netlist"; do
    [[ -f $file ]] || fail "$file is missing"
done
for tool in verilator yosys python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$out"

# Cell models
# Liberty gives the function of every cell but the two clock gates, whose
# state tables read_liberty skips.
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v" \
    > "$out/cells.log" 2>&1 || fail "yosys could not read the cell library, see $out/cells.log"

# Gate-level bench
# Verilator leaves names that start with an underscore out of its traces,
# and most netlist nets and cells have such names.
start=$SECONDS
verilator --binary --timing -j 2 --trace-saif --trace-underscore --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --top-module idle_dump \
    -Mdir "$out/gate" -o gate_bench -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    "$out/cells.v" scripts/checks/idle_clock_gates.v \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$track_netlist" "$top_netlist" \
    tb/model/*.sv tb/rdc_channel_pkg.sv tb/rdc_cluster_tb.sv scripts/checks/idle_dump.sv \
    > "$out/gate_build.log" 2>&1 || fail "the gate-level bench did not build, see $out/gate_build.log"
echo "gate-level bench built in $((SECONDS - start)) s"

# Runs
# The bench prints its power window only at the end, so each run goes twice:
# once for the window, once recording from its start.
declare -A plusargs=([idle]="+test=idle" [workload]="+test=workload +seed=1")
declare -A window=([idle]=idle_from_ns [workload]=power_from_ns)
for run in idle workload; do
    log=$out/$run.log
    "$out/gate/gate_bench" ${plusargs[$run]} +period_ns=$period_ns > "$log.first" 2>&1 || true
    grep -qx "BENCH PASS" "$log.first" || fail "$run run fails on the netlist, see $log.first"
    from_ns=$(awk -v name="${window[$run]}" '$1 == "FIGURE" && $2 == name {print $3}' "$log.first")
    [[ -n $from_ns ]] || fail "$run run printed no FIGURE ${window[$run]}"

    "$out/gate/gate_bench" ${plusargs[$run]} +period_ns=$period_ns \
        +dump_file="$out/$run.raw.saif" +dump_from_ns="$from_ns" > "$log" 2>&1 || true
    grep -qx "BENCH PASS" "$log" || fail "$run run fails while recording, see $log"
    python3 scripts/checks/idle_saif.py "$out/$run.raw.saif" "$out/$run.saif" idle_dump/bench/dut "$from_ns" \
        || fail "could not cut the $run activity"
    rm -f "$out/$run.raw.saif"
    echo "$run activity from $from_ns ns: $out/$run.saif"
done
