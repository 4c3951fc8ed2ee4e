#!/usr/bin/env bash
# Four-state reset run of the cluster netlist with the track netlist linked in
#
# reset_x_check.sh OUT_DIR CLUSTER_NETLIST TRACK_NETLIST
set -uo pipefail

out=${1:?output folder}
cluster_netlist=${2:?cluster netlist}
track_netlist=${3:?track netlist}
here=$(cd "$(dirname "$0")/../.." && pwd)
start=$SECONDS

fail() {
    echo "reset_x: FAIL $*"
    exit 1
}

for tool in yosys iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$cluster_netlist" "$track_netlist"; do
    [ -s "$file" ] || fail "no netlist $file"
done
: "${FLOW_HOME:?}" "${PDK_ROOT:?}"
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $liberty $sram_models; do
    [ -s "$file" ] || fail "no kit file $file"
done
mkdir -p "$out"

# Cell models
# The kit's cell models update Q in the same time step as the clock, so
# behind a clock tree a flop can take its neighbour's new value. Models
# written by Yosys from Liberty update flops with non-blocking assignments,
# which keeps every capture on the old value. The SRAM models are the kit's.
models=$out/sg13g2_cells.v
if [ ! -s "$models" ] || [ "$liberty" -nt "$models" ]; then
    {
        echo "// Written by scripts/checks/reset_x_check.sh with Yosys from $(basename "$liberty")"
        yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr /dev/stdout"
    } > "$models.tmp" 2> "$out/yosys.log" || fail "Yosys could not read $liberty"
    mv "$models.tmp" "$models"
fi

timeout 900 iverilog -g2012 -DFUNCTIONAL -o "$out/reset_x.vvp" -s reset_x_tb \
    "$here/tests/reset_x/reset_x_tb.sv" "$cluster_netlist" "$track_netlist" "$models" \
    "$here/tests/scan/sg13g2_slgcp_1.v" $sram_models > "$out/iverilog.log" 2>&1 \
    || fail "Icarus could not build the run, see $out/iverilog.log"

timeout 1800 vvp -n "$out/reset_x.vvp" > "$out/reset_x_sim.log" 2>&1
grep -v '^VCD\|\$finish' "$out/reset_x_sim.log"
result=$(grep '^run:' "$out/reset_x_sim.log") || fail "simulation ended without a result"
unknown=$(sed -E 's/.* ([0-9]+) with an unknown output.*/\1/' <<< "$result")
errors=$(sed -E 's/.* ([0-9]+) other errors.*/\1/' <<< "$result")
edges=$(sed -E 's/^run: ([0-9]+) edges.*/\1/' <<< "$result")
if [ "$unknown" -ne 0 ] || [ "$errors" -ne 0 ]; then
    echo "reset_x: FAIL $unknown of $edges clock edges with an unknown output, $errors other errors, in $((SECONDS - start)) s"
    exit 1
fi
echo "reset_x: PASS no unknown output at $edges clock edges from reset on, in $((SECONDS - start)) s"
