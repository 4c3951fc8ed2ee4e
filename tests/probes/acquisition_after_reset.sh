#!/usr/bin/env bash
# Probe of acquisition after enable (runs/acquisition_after_reset.rst): patched copy of the bench over pclk phases and enable instants, and the timing loop model on a tone
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${PROBE_DIR:-build/probes/acquisition}
jobs=${PROBE_JOBS:-2}
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
# RTL and model from another tree, such as the patched copy in build/eco/src.
# The bench itself is always this tree's, with the probe's patch.
sources=${PROBE_SOURCES:-.}

fail() {
    echo "acquisition_probe: FAIL $*"
    exit 1
}

for tool in verilator patch xargs awk; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[[ -d $sources/rtl && -d $sources/tb/model ]] || fail "$sources holds no rtl/ and tb/model/"
rm -rf "$out"
mkdir -p "$out/runs"

# Patched bench
cp -r tb "$out/tb"
patch -s -d "$out" -p1 < tests/probes/acquisition_probe.patch || fail "the patch does not apply to tb/"
rm -rf "$out/tb/model"
cp -r "$sources/tb/model" "$out/tb/model"
verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    --top-module rdc_cluster_tb -Mdir "$out/bench" -o bench \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    scripts/checks/idle_clock_gates.v "$sources"/rtl/common/*.sv "$sources"/rtl/track/*.sv "$sources"/rtl/top/*.sv \
    "$out"/tb/model/*.sv "$out/tb/rdc_channel_pkg.sv" "$out/tb/rdc_cluster_tb.sv" \
    > "$out/bench_build.log" 2>&1 || fail "the bench did not build, see $out/bench_build.log"

# Model alone
verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tone_lock_tb -Mdir "$out/model" -o tone_lock \
    "$out"/tb/model/*.sv tb/rdc_channel_pkg.sv tests/probes/tone_lock_tb.sv \
    > "$out/model_build.log" 2>&1 || fail "the model probe did not build, see $out/model_build.log"

# Runs, two at a time: name and plusargs on each line
common="+test=resets +final_wait=16000 +tape_cycles=60000 +limit_ns=900000"
{
    for seed in 5 11 29 31; do
        for step in $(seq 0 36); do
            phase=$(awk -v s=$step 'BEGIN {printf "%.1f", 1.0 + 0.5 * s}')
            echo "sweep_s${seed}_p${phase} +seed=$seed +pclk_phase=$phase"
        done
    done
    for step in $(seq 0 180); do
        phase=$(awk -v s=$step 'BEGIN {printf "%.1f", 1.0 + 0.1 * s}')
        echo "fine_s5_p${phase} +seed=5 +pclk_phase=$phase"
    done
    for seed in 5 29; do
        for step in $(seq 0 59); do
            at=$(awk -v s=$step 'BEGIN {printf "%.3f", 166000.0 + 20.014 * s}')
            echo "pair_reset_s${seed}_k${step} +seed=$seed +pclk_phase=11.5 +enable_at_ns=$at"
            echo "pair_disable_s${seed}_k${step} +seed=$seed +pclk_phase=11.5 +enable_at_ns=$at +disable_instead"
        done
    done
} > "$out/run_list.txt"
xargs -P "$jobs" -L 1 sh -c 'name=$0; "'"$out"'/bench/bench" '"$common"' "$@" > "'"$out"'/runs/$name.log" 2>&1 || true' \
    < "$out/run_list.txt"
# The exact timing loop run of the capture case at the reset Kp and with a
# full preamble: FREQUENCY against the model after each segment
for seed in 5 6 11 29; do echo "exact_s$seed +test=capture +seed=$seed +exact_kp=2 +exact_preamble=2400"; done \
    | xargs -P "$jobs" -L 1 sh -c 'name=$0; "'"$out"'/bench/bench" "$@" > "'"$out"'/runs/$name.log" 2>&1 || true'
for seed in 5 6 11 29; do
    log=$out/runs/exact_s$seed.log
    grep -qx "BENCH PASS" "$log" || fail "the exact timing loop run at seed $seed failed, see $log"
    echo "exact_s$seed: $(grep -c 'FREQUENCY matches the timing loop model' "$log") tracks match the model," \
        "$(awk '/model zero decisions/ && $(NF-2) > 200 {count++} END {print count + 0}' "$log") half a bit off on the tone"
done

"$out/model/tone_lock" > "$out/tone_lock.log" 2>&1 || fail "the model probe crashed, see $out/tone_lock.log"
"$out/model/tone_lock" +tone=8000 +cycles=9000 +measure_from=7000 > "$out/tone_lock_long.log" 2>&1 \
    || fail "the model probe crashed, see $out/tone_lock_long.log"

# Summary: one line per run with its result, the final enable's tone lock
# per track and the slicer error after it
summary=$out/summary.txt
: > "$summary"
while read -r name _; do
    log=$out/runs/$name.log
    if grep -qx "BENCH PASS" "$log"; then result=pass
    elif grep -qx "BENCH FAIL" "$log"; then result=fail
    else fail "$name ended without a result, see $log"; fi
    lock=$(awk '/^PROBE tone lock/ {value = $4} END {print value}' "$log")
    errors=$(awk '/^PROBE mean slicer error/ {value = $(NF-3) " " $(NF-2) " " $(NF-1) " " $NF} END {print value}' "$log")
    [[ -n $lock && -n $errors ]] || fail "$name printed no tone lock, see $log"
    echo "$name $result $lock $errors" >> "$summary"
done < "$out/run_list.txt"
grep -q '^TONE ' "$out/tone_lock.log" || fail "the model probe printed nothing"

echo "runs $(wc -l < "$summary"), failed $(grep -c ' fail ' "$summary" || true)"
awk '$1 ~ /^(sweep|fine)/ && $2 == "fail" {print "failed:", $0}' "$summary"
awk '$1 ~ /^pair_reset/ {name = $1; sub("pair_reset", "", name); reset[name] = $2 " " $3}
     $1 ~ /^pair_disable/ {name = $1; sub("pair_disable", "", name); disable[name] = $2 " " $3}
     END {same = 0; total = 0
          for (name in reset) {total++; if (reset[name] == disable[name]) same++}
          print "reset against disable at the same enable instant:", same, "of", total, "pairs agree"}' "$summary"
for log in tone_lock tone_lock_long; do
    awk -v name=$log '/^TONE/ {runs[$3]++; if ($7 == "H") half[$3]++}
        END {for (offset in runs) printf "%s offset %s: %d of %d half a bit off\n", name, offset, half[offset], runs[offset]}' \
        "$out/$log.log" | sort
done
