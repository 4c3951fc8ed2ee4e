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

for tool in verilator patch xargs awk python3; do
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

# Cases, one a line: name, rule and plusargs. The rules:
#   fixed  probe cases that failed on the release, which the ECO must fix, and
#          the acquisition runs that the design files had and have at read
#          level 0.8 (seed 29, and seed 3 with track 0 at +1%)
#   kept   must pass on both designs: speed offsets just above the bench's 1%,
#          the released runs of the design files, and data fields of 1000
#          repeated, which the release reads and the first tone rule did not
#   level  read amplitude sweep, which must pass with the ECO wherever the
#          release passes
{
    for phase in 4.5 6.5 17.5 11.5 16.5 17.0 12.0 19.0; do echo "s29_p$phase fixed +test=acquisition +seed=29 +pclk_phase=$phase"; done
    for phase in 3.9 4.3; do echo "s5_p$phase fixed +test=acquisition +seed=5 +pclk_phase=$phase"; done
    echo "s29_p11.5_l0.8 fixed +test=acquisition +seed=29 +pclk_phase=11.5 +read_level=0.8"
    echo "s3_p3.9_l0.8 fixed +test=acquisition +seed=3 +pclk_phase=3.9 +read_level=0.8"
    echo "s29_p3.9_o1.03 kept +test=acquisition +seed=29 +pclk_phase=3.9 +offset=0.0103"
    echo "s29_p11.5_o1.15 kept +test=acquisition +seed=29 +pclk_phase=11.5 +offset=0.0115"
    echo "s11_p3.9_o-1.15 kept +test=acquisition +seed=11 +pclk_phase=3.9 +offset=-0.0115"
    python3 -c 'import json, sys
for index, plusargs in enumerate(json.load(open(sys.argv[1]))["bench"]["plusargs"]):
    if "+test=acquisition" not in plusargs: print(f"design{index} kept {plusargs} +period_ns=7.5")' designs/rdc_track_eco.json
    for seed in 1 4 8 9; do echo "field88_s$seed kept +test=workload +seed=$seed +data_field=88"; done
    for level in 0.6 0.7 0.8 0.9 1.0; do
        for seed in $(seq 10 29); do echo "level${level}_s$seed level +test=workload +seed=$seed +read_level=$level"; done
    done
} > "$out/case_list.txt"
[[ $(grep -c '^design' "$out/case_list.txt") -eq 11 ]] || fail "designs/rdc_track_eco.json did not give the 11 released runs"
while read -r name _ arguments; do
    echo "frozen_$name $arguments"
    echo "patched_$name $arguments"
done < "$out/case_list.txt" \
    | xargs -P "$jobs" -L 1 sh -c 'name=$0; "'"$out"'/${name%%_*}/bench/bench" "$@" > "'"$out"'/runs/$name.log" 2>&1 || true'

# One line per case: result on each design and the acquisition of the track
# under test. The level sweep is counted per level instead.
misses=0
: > "$out/level_results.txt"
while read -r name rule _; do
    line="$name ($rule)"
    results=""
    for variant in frozen patched; do
        log=$out/runs/${variant}_$name.log
        if grep -qx "BENCH PASS" "$log"; then result=pass
        elif grep -qx "BENCH FAIL" "$log"; then result=fail
        else fail "$variant $name ended without a result, see $log"; fi
        results="$results $result"
        summary=$(awk '/^ACQUISITION track [0-9] tone phase/ {
                           sub(/ \(GAIN [^)]*\)/, ""); sub(/^ACQUISITION /, ""); print}' "$log")
        errors=$(awk '/^INFO [0-9]+ errors/ {print $2}' "$log")
        line="$line | $variant $result, ${errors:-?} errors${summary:+: $summary}"
        [[ $result == pass ]] || line="$line; first: $(grep -m 1 '^ERROR' "$log" | sed 's/^ERROR [0-9.]* ns: //')"
    done
    read -r frozen patched <<< "$results"
    miss=0
    case $rule in
        fixed) [[ $frozen == fail && $patched == pass ]] || miss=1 ;;
        kept) [[ $frozen == pass && $patched == pass ]] || miss=1 ;;
        level) [[ $frozen == fail || $patched == pass ]] || miss=1 ;;
    esac
    if [[ $miss -eq 1 ]]; then
        line="$line MISS"
        misses=$((misses + 1))
    fi
    if [[ $rule == level ]]; then
        echo "$name $frozen $patched" >> "$out/level_results.txt"
        [[ $frozen == pass && $patched == pass ]] || echo "$line"
    else
        echo "$line"
    fi
done < "$out/case_list.txt"
awk '{level = $1; sub(/_s[0-9]+$/, "", level); sub(/^level/, "", level); runs[level]++
      if ($2 == "pass") frozen[level]++; if ($3 == "pass") patched[level]++}
     END {for (level in runs) printf "read level %s: frozen passes %d of %d, patched %d of %d\n",
              level, frozen[level], runs[level], patched[level], runs[level]}' "$out/level_results.txt" | sort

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

# With CASES_OFFSETS=1, the pull-in range on the RTL: every track at one
# offset, 12 settings of seed and pclk phase, tracks named in an error counted
if [[ ${CASES_OFFSETS:-0} == 1 ]]; then
    for offset in -0.025 -0.020 -0.015 -0.0125 -0.012 -0.0115 -0.010 0.010 0.0103 0.0115 0.012 0.0125 0.015 0.020 0.025; do
        for seed in 5 11 29; do
            for phase in 3.9 4.5 8.0 11.5; do echo "offset${offset}_s${seed}_p$phase +seed=$seed +pclk_phase=$phase +offset=$offset"; done
        done
    done > "$out/offset_list.txt"
    while read -r name arguments; do
        echo "frozen_$name $arguments"
        echo "patched_$name $arguments"
    done < "$out/offset_list.txt" \
        | xargs -P "$jobs" -L 1 sh -c 'name=$0; "'"$out"'/${name%%_*}/bench/bench" +test=acquisition "$@" > "'"$out"'/runs/$name.log" 2>&1 || true'
    for variant in frozen patched; do
        while read -r name _; do
            log=$out/runs/${variant}_$name.log
            grep -qx "BENCH PASS\|BENCH FAIL" "$log" || fail "$variant $name ended without a result, see $log"
            offset=${name%%_*}
            echo "${offset#offset} $variant $(grep '^ERROR' "$log" | grep -o 'track [0-3]' | sort -u | wc -l)"
        done < "$out/offset_list.txt"
    done \
        | awk '{tracks[$1 " " $2] += 4; failed[$1 " " $2] += $3; offsets[$1] = 1}
               END {for (offset in offsets) printf "offset %s: frozen %d of %d tracks failed, patched %d of %d\n", offset,
                        failed[offset " frozen"], tracks[offset " frozen"], failed[offset " patched"], tracks[offset " patched"]}' \
        | sort -k2,2g
fi

[[ $misses -eq 0 ]] || fail "$misses results differ from the expected (fixed: fail on frozen, pass on patched; kept: pass on both; level: pass on patched where frozen passes)"
echo "acquisition_cases: PASS, every fixed case fails on the frozen design, every kept case passes on both, and no level run fails on the patched design alone"
