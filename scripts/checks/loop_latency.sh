#!/usr/bin/env bash
# Register stages around the add-compare-select recursion and the timing loop
#
# loop_latency.sh OUT_DIR RTL_FILE...
set -uo pipefail

out=${1:?output folder}
shift
here=$(cd "$(dirname "$0")/../.." && pwd)
start=$SECONDS

fail() {
    echo "loop_latency: FAIL $*"
    exit 1
}

command -v yosys > /dev/null || fail "yosys not found"
command -v python3 > /dev/null || fail "python3 not found"
[ $# -gt 0 ] || fail "no RTL files"
: "${FLOW_HOME:?}" "${PDK_ROOT:?}"
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
mkdir -p "$out"

# Flattened RTL of the track. The clock gate and SRAM cells stay black boxes,
# which the count treats as registers.
timeout 600 yosys -m slang -q -l "$out/yosys.log" -p "
    read_liberty -lib $liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
    read_slang --top rdc_track $*
    hierarchy -top rdc_track
    proc
    flatten
    memory
    opt -fast
    opt_clean
    write_json $out/rdc_track.json" > /dev/null 2>&1 || fail "Yosys could not read the RTL, see $out/yosys.log"

python3 "$here/scripts/checks/loop_latency.py" "$out/rdc_track.json" | tee "$out/loop_latency.txt"
status=${PIPESTATUS[0]}
grep -q '^acs_recursion:' "$out/loop_latency.txt" && grep -q '^timing_loop:' "$out/loop_latency.txt" \
    || fail "measurement did not finish"
if [ "$status" -ne 0 ]; then
    echo "loop_latency: FAIL in $((SECONDS - start)) s"
    exit 1
fi
echo "loop_latency: PASS in $((SECONDS - start)) s"
