#!/usr/bin/env bash
# Scan shift flush of the track netlist, and of the cluster netlist with the track linked in
#
# scan_flush.sh OUT_DIR TRACK_NETLIST [CLUSTER_NETLIST]
set -uo pipefail

out=${1:?output folder}
track_netlist=${2:?track netlist}
cluster_netlist=${3:-}
here=$(cd "$(dirname "$0")/../.." && pwd)
start=$SECONDS

fail() {
    echo "scan_flush: FAIL $*"
    exit 1
}

for tool in yosys verilator tclsh timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$track_netlist" ${cluster_netlist:+"$cluster_netlist"}; do
    [ -s "$file" ] || fail "no netlist $file"
done
: "${FLOW_HOME:?}" "${PDK_ROOT:?}"
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
for file in $liberty $sram_models $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
    [ -s "$file" ] || fail "no kit file $file"
done
mkdir -p "$out/models"

# Cell models
# Yosys writes every cell from its Liberty function except the clock gate,
# whose model is the project's own.
models=$out/models/sg13g2_cells.v
if [ ! -s "$models" ] || [ "$liberty" -nt "$models" ]; then
    {
        echo "// Written by scripts/checks/scan_flush.sh with Yosys from $(basename "$liberty")"
        yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr /dev/stdout"
    } > "$models.tmp" 2> "$out/models/yosys.log" || fail "Yosys could not read $liberty"
    mv "$models.tmp" "$models"
fi
cell_models="$models $here/tests/scan/sg13g2_slgcp_1.v $sram_models"

# Trace, build and shift one level
summary=""
status=0
flush_level() {
    local level=$1 netlist=$2 block=$3 define=$4
    local work=$out/$level
    mkdir -p "$work"

    tclsh "$here/scripts/checks/scan_trace.tcl" -netlist "$netlist" ${block:+-block "$block"} \
        -models "$cell_models" -lengths "$work/lengths.hex" -report "$work/chains.txt" \
        > "$work/trace.log" 2>&1
    local trace_status=$?
    cat "$work/trace.log"
    grep -q '^scan_trace:' "$work/trace.log" || fail "$level: chain trace did not run"
    grep -E 'broken|ends|not on a chain' "$work/chains.txt" | head -20

    timeout 1800 verilator --binary --timing -j 2 --x-initial unique --x-assign unique \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL $define \
        --top-module scan_flush_tb --Mdir "$work/obj" -o flush \
        "$here/tests/scan/scan_flush_tb.sv" "$netlist" $block $cell_models \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/verilator.log" 2>&1 \
        || fail "$level: Verilator build failed, see $work/verilator.log"

    timeout 600 "$work/obj/flush" +lengths="$work/lengths.hex" +verilator+rand+reset+2 \
        > "$work/flush.log" 2>&1
    grep -v pass "$work/flush.log" | grep -E '^(chain|flush)'
    local result
    result=$(grep '^flush:' "$work/flush.log") || fail "$level: simulation ended without a result"
    local chains failed
    chains=$(sed -E 's/^flush: ([0-9]+) chains.*/\1/' <<< "$result")
    failed=$(sed -E 's/.* ([0-9]+) failed.*/\1/' <<< "$result")
    local lengths
    lengths=$(sed -E 's/.*lengths ([0-9]+ to [0-9]+).*/\1/' "$work/trace.log")
    if [ "$trace_status" -ne 0 ] || [ "$failed" -ne 0 ]; then
        status=1
        summary+="$level $failed of $chains chains failed (trace exit $trace_status), "
    else
        summary+="$level $chains chains of $lengths flops, "
    fi
}

flush_level rdc_track "$track_netlist" "" ""
if [ -n "$cluster_netlist" ]; then
    flush_level rdc_cluster "$cluster_netlist" "$track_netlist" -DLEVEL_CLUSTER
fi

summary="${summary%, } in $((SECONDS - start)) s"
if [ $status -ne 0 ]; then
    echo "scan_flush: FAIL $summary"
    exit 1
fi
echo "scan_flush: PASS $summary"
