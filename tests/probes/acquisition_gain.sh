#!/usr/bin/env bash
# Probe of GAIN and BASELINE near the end of the preamble tone, against GAIN on
# data, over the acquisition range of the track specification
# (runs/acquisition_gain.rst). The cluster bench, with the probe's patch
# (tests/probes/acquisition_gain.patch), runs its acquisition test over read
# levels, DC offsets, speeds, seeds and delays. Each run reports every track's
# BASELINE 1,400 cycles before the tone's end (the bench's read) and again
# late on the tone, and its GAIN at the bench's read on the tone, again late
# on the tone, and on data 5,000 and 6,000 cycles after the tone. The tone's
# phase and the data after it are checked on the track that capture_track
# names, seed modulo 4. It runs at EQ_TAPS 8 (the sources as they are), 11 and
# 14 (copies whose rdc_track takes that default).
#
#   tests/probes/acquisition_gain.sh            build, run and summarize
#   tests/probes/acquisition_gain.sh summary    summarize the logs again
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${PROBE_DIR:-build/probes/acquisition_gain}
jobs=${PROBE_JOBS:-8}
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
taps_list=(8 11 14)

fail() {
    echo "acquisition_gain: FAIL $*"
    exit 1
}

for tool in verilator patch xargs python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

if [[ ${1:-} != summary ]]; then
    rm -rf "$out"
    mkdir -p "$out/runs"
    cp -r tb "$out/tb"
    patch -s -d "$out" -p1 < tests/probes/acquisition_gain.patch || fail "the patch does not apply to tb/"
    build() {
        local taps=$1 tree=$out/taps$1
        mkdir -p "$tree"
        cp -r rtl "$tree/rtl"
        sed -i "s/^  parameter int EQ_TAPS = 8$/  parameter int EQ_TAPS = $taps/" "$tree/rtl/track/rdc_track.sv"
        grep -q "^  parameter int EQ_TAPS = $taps$" "$tree/rtl/track/rdc_track.sv" || { echo "EQ_TAPS not set to $taps"; return 1; }
        verilator --binary --timing -j "$(( (jobs + 2) / 3 ))" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
            --top-module rdc_cluster_tb -Mdir "$tree/bench" -o bench \
            "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
            scripts/checks/idle_clock_gates.v "$tree"/rtl/common/*.sv "$tree"/rtl/track/*.sv "$tree"/rtl/top/*.sv \
            "$out"/tb/model/*.sv "$out/tb/rdc_channel_pkg.sv" "$out/tb/rdc_cluster_tb.sv" > "$tree/build.log" 2>&1
    }
    pids=()
    for taps in "${taps_list[@]}"; do build $taps & pids+=($!); done
    for i in "${!taps_list[@]}"; do
        wait ${pids[$i]} || fail "the bench at EQ_TAPS ${taps_list[$i]} did not build, see $out/taps${taps_list[$i]}/build.log"
    done

    # Runs: name and plusargs on each line. Read levels in LSB (40 LSB is the
    # bench's read level 1), each track at its own DC offset, every track at
    # one speed, the delay cycling over 150, 400 and 700.
    #   a, b  the grid: 25 to 60 LSB, offsets up to 6 LSB, -0.12% to +1.0%
    #   c     +-8 LSB at 30 and 41 LSB and +0.12%
    #   d, e  57 and 60 LSB with offsets of 4 to 6 LSB of one sign, +0.48% to +1.0%
    delays=(150 400 700)
    run() {
        local name=$1 level=$2 speed=$3 seed=$4; shift 4
        echo "$name +seed=$seed +read_level=$(python3 -c "print($level / 40)") +offset=$speed" \
            "+dc_offset_0=$1 +dc_offset_1=$2 +dc_offset_2=$3 +dc_offset_3=$4" \
            "+probe_delay=${delays[$((seed % 3))]} +capture_track=$((seed % 4))"
    }
    for taps in "${taps_list[@]}"; do
        for level in 25 27 30 35 41 45 50 55 57 60; do
            for speed in -0.0012 0.0012 0.0030 0.0048 0.0065 0.0081 0.0100; do
                for seed in $(seq 1 10); do
                    run "t${taps}_l${level}_a_v${speed}_s${seed}" $level $speed $seed -6 6 -4 4
                    run "t${taps}_l${level}_b_v${speed}_s${seed}" $level $speed $seed 0 6 -6 2
                done
            done
        done
        for level in 30 41; do
            for seed in $(seq 1 20); do
                run "t${taps}_l${level}_c_v0.0012_s${seed}" $level 0.0012 $seed -8 8 -8 8
            done
        done
        for level in 57 60; do
            for speed in 0.0048 0.0065 0.0081 0.0100; do
                for seed in $(seq 1 10); do
                    run "t${taps}_l${level}_d_v${speed}_s${seed}" $level $speed $seed 6 6 4 5
                    run "t${taps}_l${level}_e_v${speed}_s${seed}" $level $speed $seed -6 -6 -4 -5
                done
            done
        done
    done > "$out/run_list.txt"
    xargs -P "$jobs" -L 1 sh -c 'name=$0; taps=${name%%_*}; "'"$out"'/taps${taps#t}/bench/bench" +test=acquisition "$@" > "'"$out"'/runs/$name.log" 2>&1 || true' \
        < "$out/run_list.txt"
fi

[[ -s $out/run_list.txt ]] || fail "no run list in $out"
python3 - "$out" <<'EOF' || fail "the summary could not be made"
import re, sys, pathlib
out = pathlib.Path(sys.argv[1])
lines = [line.split() for line in (out / "run_list.txt").read_text().splitlines() if line.strip()]
names = [line[0] for line in lines]
plusargs = {line[0]: dict(arg[1:].split("=", 1) for arg in line[1:]) for line in lines}
rows = []
problems = []
findings = []
for name in names:
    log = out / "runs" / f"{name}.log"
    if not log.exists():
        problems.append(f"{name}: no log")
        continue
    text = log.read_text()
    taps, level, group = re.match(r"t(\d+)_l(\d+)_([a-e])_", name).groups()
    speed = float(plusargs[name]["offset"]) * 100.0
    offsets = {t: float(plusargs[name][f"dc_offset_{t}"]) for t in range(4)}
    baseline = {int(m.group(1)): float(m.group(2)) for m in re.finditer(r"ACQUISITION track (\d) BASELINE (-?[0-9.]+) LSB", text)}
    gains = {int(m.group(1)): (int(m.group(2), 16), int(m.group(3), 16))
             for m in re.finditer(r"ACQUISITION track (\d) .*GAIN ([0-9a-f]{3}) on the tone, ([0-9a-f]{3}) on data", text)}
    late = {int(m.group(1)): (int(m.group(2), 16), int(m.group(3)), float(m.group(4)))
            for m in re.finditer(r"PROBE track (\d) GAIN ([0-9a-f]{3}) late on the tone, read (-?\d+) cycles before its end .* BASELINE (-?[0-9.]+) LSB", text)}
    data5 = {int(m.group(1)): int(m.group(2), 16) for m in re.finditer(r"PROBE track (\d) GAIN ([0-9a-f]{3}) on data 5000", text)}
    phase = re.search(r"ACQUISITION track (\d) tone phase (correct|half a bit off)", text)
    errs = re.search(r"errors (\d+) of 2000 after the tone", text)
    # every ERROR line but the bench's gain-ratio bound, which this probe measures
    other = [l for l in text.splitlines() if l.startswith("ERROR") and "GAIN on the tone is" not in l]
    if not (len(baseline) == len(gains) == len(late) == len(data5) == 4 and phase and errs
            and int(phase.group(1)) == int(plusargs[name]["capture_track"])
            and ("BENCH PASS" in text or "BENCH FAIL" in text)):
        problems.append(f"{name}: lines missing")
        continue
    for t in range(4):
        rows.append(dict(name=name, track=t, taps=int(taps), level=int(level), group=group, offset=offsets[t], speed=speed,
                         baseline=baseline[t] - offsets[t], late_baseline=late[t][2] - offsets[t],
                         first=gains[t][0] / gains[t][1], late=late[t][0] / gains[t][1], late5=late[t][0] / data5[t], lead=late[t][1]))
    if phase.group(2) != "correct":
        findings.append(f"{name}: track {phase.group(1)} held the tone half a bit off")
    if int(errs.group(1)) != 0:
        findings.append(f"{name}: {errs.group(1)} data errors after the tone")
    findings.extend(f"{name}: {line}" for line in other)
if problems:
    print("\n".join(problems[:20]))
    sys.exit(1)

def rng(sel, key, fmt="{:.3f}"):
    return f"{fmt.format(min(r[key] for r in sel))} to {fmt.format(max(r[key] for r in sel))}"
def cls(r):
    if abs(r["offset"]) > 6: return "30 and 41 LSB, +-8 LSB"
    if r["level"] < 30: return "25 and 27 LSB, +-6 LSB" if abs(r["offset"]) == 6 else "25 and 27 LSB, other offsets"
    if r["level"] < 57: return "30 to 55 LSB"
    return "57 and 60 LSB"
order = ["25 and 27 LSB, +-6 LSB", "25 and 27 LSB, other offsets", "30 to 55 LSB", "57 and 60 LSB", "30 and 41 LSB, +-8 LSB"]
print(f"acquisition_gain: {len(names)} runs, {len(rows)} tracks; bench errors other than the gain-ratio bound: {len(findings)}")
for line in findings:
    print(f"  {line}")
print(f"late read: {rng(rows, 'lead', '{}')} cycles before the tone's end")
print("BASELINE minus the offset, LSB | tracks | 1,400 cycles before the end | late read")
for label, sel in (("offsets up to +-6 LSB", [r for r in rows if abs(r["offset"]) <= 6]), ("+-8 LSB", [r for r in rows if abs(r["offset"]) > 6])):
    for taps in sorted(set(r["taps"] for r in rows)):
        part = [r for r in sel if r["taps"] == taps]
        print(f"EQ_TAPS {taps}, {label} | {len(part)} | {rng(part, 'baseline', '{:+.2f}')} | {rng(part, 'late_baseline', '{:+.2f}')}")
        over = [r for r in part if abs(r["baseline"]) > 1.0 or abs(r["late_baseline"]) > 1.0]
        if over:
            print(f"  over 1 LSB: {len(over)} tracks ({sum(1 for r in over if abs(r['late_baseline']) > 1.0)} at the late read), "
                  f"levels {sorted(set(r['level'] for r in over))}, offsets {sorted(set(r['offset'] for r in over))}")
print("GAIN on the tone / GAIN on data | tracks | bench's read | late read | late read / data at +5000")
for taps in sorted(set(r["taps"] for r in rows)) + [None]:
    for g in (order + ["all"] if taps else ["all"]):
        sel = [r for r in rows if (taps is None or r["taps"] == taps) and (g == "all" or cls(r) == g)]
        if not sel: continue
        print(f"{'EQ_TAPS ' + str(taps) if taps else 'every EQ_TAPS'}, {g} | {len(sel)} | {rng(sel, 'first')} | {rng(sel, 'late')} | {rng(sel, 'late5')}")
high = [r for r in rows if max(r["first"], r["late"]) > 1.06]
if high:
    print(f"over 1.06: {len(high)} tracks, EQ_TAPS {sorted(set(r['taps'] for r in high))}, levels {sorted(set(r['level'] for r in high))}, "
          f"offsets {sorted(set(r['offset'] for r in high))}, speeds {sorted(set(round(r['speed'], 2) for r in high))}")
EOF
