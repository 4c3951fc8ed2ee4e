#!/usr/bin/env bash
# Acquisition cases of the ECO bench on the frozen and on the patched design (runs/eco_acquisition.rst)
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${CASES_DIR:-build/eco/cases}
jobs=${CASES_JOBS:-6}
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "acquisition_cases: FAIL $*"
    exit 1
}

for tool in verilator patch xargs awk; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
rm -rf "$out"
mkdir -p "$out/patched" "$out/frozen" "$out/runs"

# Patched copy, and the frozen one: release RTL and model with the bench hunks
cp -r rtl tb "$out/patched/"
patch -s -d "$out/patched" -p1 < eco/acquisition.patch || fail "eco/acquisition.patch does not apply"
cp -r rtl "$out/frozen/rtl"
cp -r "$out/patched/tb" "$out/frozen/tb"
rm -rf "$out/frozen/tb/model"
cp -r tb/model "$out/frozen/tb/model"

# Both benches, side by side on half the jobs each
build() {
    local tree=$out/$1
    verilator --binary --timing -j "$(( (jobs + 1) / 2 ))" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
        --top-module rdc_cluster_tb -Mdir "$tree/bench" -o bench \
        "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        scripts/checks/idle_clock_gates.v "$tree"/rtl/common/*.sv "$tree"/rtl/track/*.sv "$tree"/rtl/top/*.sv \
        "$tree"/tb/model/*.sv "$tree/tb/rdc_channel_pkg.sv" "$tree/tb/rdc_cluster_tb.sv" \
        > "$tree/build.log" 2>&1
}
build frozen & frozen_build=$!
build patched & patched_build=$!
wait $frozen_build || fail "the frozen bench did not build, see $out/frozen/build.log"
wait $patched_build || fail "the patched bench did not build, see $out/patched/build.log"

# Cases of the probe that failed on the release, which the ECO must fix, and
# speed offsets just above the bench's 1%, which the release passes and the
# ECO must not break
{
    for phase in 4.5 6.5 17.5 11.5 16.5 17.0 12.0 19.0; do echo "s29_p$phase fixed +seed=29 +pclk_phase=$phase"; done
    for phase in 3.9 4.3; do echo "s5_p$phase fixed +seed=5 +pclk_phase=$phase"; done
    echo "s29_p3.9_o1.03 kept +seed=29 +pclk_phase=3.9 +offset=0.0103"
    echo "s29_p11.5_o1.15 kept +seed=29 +pclk_phase=11.5 +offset=0.0115"
    echo "s11_p3.9_o-1.15 kept +seed=11 +pclk_phase=3.9 +offset=-0.0115"
} > "$out/case_list.txt"
while read -r name _ arguments; do
    echo "frozen_$name $arguments"
    echo "patched_$name $arguments"
done < "$out/case_list.txt" \
    | xargs -P "$jobs" -L 1 sh -c 'name=$0; "'"$out"'/${name%%_*}/bench/bench" +test=acquisition "$@" > "'"$out"'/runs/$name.log" 2>&1 || true'

# One line per case: result on each design and the acquisition of the track under test
misses=0
while read -r name expected _; do
    line="$name ($expected)"
    for variant in frozen patched; do
        log=$out/runs/${variant}_$name.log
        if grep -qx "BENCH PASS" "$log"; then result=pass
        elif grep -qx "BENCH FAIL" "$log"; then result=fail
        else fail "$variant $name ended without a result, see $log"; fi
        summary=$(awk '/^ACQUISITION track [0-9] tone phase/ {
                           sub(/ \(GAIN [^)]*\)/, ""); sub(/^ACQUISITION /, ""); print}' "$log")
        [[ -n $summary ]] || summary="no acquisition line"
        errors=$(awk '/^INFO [0-9]+ errors/ {print $2}' "$log")
        line="$line | $variant $result, ${errors:-?} errors: $summary"
        [[ $result == pass ]] || line="$line; first: $(grep -m 1 '^ERROR' "$log" | sed 's/^ERROR [0-9.]* ns: //')"
        if [[ $variant == frozen && $expected == fixed && $result == pass ]] || [[ $variant == frozen && $expected == kept && $result == fail ]] \
            || [[ $variant == patched && $result == fail ]]; then
            line="$line MISS"
            misses=$((misses + 1))
        fi
    done
    echo "$line"
done < "$out/case_list.txt"

# With CASES_SWEEP=1, the probe's 329 settings of seed and pclk phase on both
# designs, for the limits of the acquisition checks
if [[ ${CASES_SWEEP:-0} == 1 ]]; then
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
    } > "$out/sweep_list.txt"
    while read -r name arguments; do
        echo "frozen_$name $arguments"
        echo "patched_$name $arguments"
    done < "$out/sweep_list.txt" \
        | xargs -P "$jobs" -L 1 sh -c 'name=$0; "'"$out"'/${name%%_*}/bench/bench" +test=acquisition "$@" > "'"$out"'/runs/$name.log" 2>&1 || true'
    for variant in frozen patched; do
        while read -r name _; do
            log=$out/runs/${variant}_$name.log
            grep -qx "BENCH PASS\|BENCH FAIL" "$log" || fail "$variant $name ended without a result, see $log"
            grep -qx "BENCH PASS" "$log" && echo "$variant pass" || echo "$variant fail"
            awk -v variant=$variant '/^ACQUISITION/ {
                    for (i = 1; i <= NF; i++) if ($i == "ratio") ratio = $(i + 1)
                    phase = ($0 ~ /half a bit off/) ? "half" : "correct"
                    if ($0 ~ /tone phase/) {
                        for (i = 1; i <= NF; i++) if ($i == "errors") errors = $(i + 1)
                        print variant, "tested", phase, errors
                    }
                    print variant, "ratio", (ratio + 0 < 0.86) ? "low" : "in", ratio}' "$log"
        done < "$out/sweep_list.txt"
    done > "$out/sweep_summary.txt"
    awk '$2 == "pass" || $2 == "fail" {runs[$1 " " $2]++}
         $2 == "ratio" {key = $1 " " $3; count[key]++
                        if (!(key in low) || $4 < low[key]) low[key] = $4
                        if (!(key in high) || $4 > high[key]) high[key] = $4}
         $2 == "tested" {key = $1 " " $3; tested[key]++
                         if (!(key in fewest) || $4 < fewest[key]) fewest[key] = $4
                         if (!(key in most) || $4 > most[key]) most[key] = $4}
         END {for (key in runs) print "sweep", key, runs[key], "runs"
              for (key in count) print "sweep", key, "gain ratio on", count[key], "tracks from", low[key], "to", high[key]
              for (key in tested) print "sweep", key, "phase on", tested[key], "tested tracks, errors after the tone", fewest[key], "to", most[key]}' \
        "$out/sweep_summary.txt" | sort
fi

[[ $misses -eq 0 ]] || fail "$misses results differ from the expected (fixed: fail on frozen, pass on patched; kept: pass on both)"
echo "acquisition_cases: PASS, every fixed case fails on the frozen design, and every case passes on the patched one"
