#!/usr/bin/env bash
# Probe of GAIN and BASELINE near the end of the preamble tone, against GAIN on
# data, over the acquisition range of the track specification
# (runs/acquisition_gain.rst). The cluster bench, with the probe's patch
# (tests/probes/acquisition_gain.patch), runs its acquisition test over read
# levels, DC offsets, speeds, seeds, delays and tone phases. Each run takes
# every track's GAIN in every cycle of the last 400 before its tone's last
# sample reaches the loops, and its BASELINE in every cycle of the last 230
# and in the cycle 1,400 before, from the track's loop outputs, and reads
# GAIN on data through the registers 5,000 and 6,000 cycles after the first
# tone's end, and the largest tap beside the main tap held on the tone, 400
# cycles before its end. The tone's phase and the data after it are checked on
# the track that capture_track names, seed modulo 4, with the places of any
# errors. It runs at EQ_TAPS 8 (the sources
# as they are), 11 and 14 (copies whose rdc_track takes that default).
# PROBE_LIMIT=N runs only the first N runs of each EQ_TAPS (a short check of
# the probe itself).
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
    # one speed, the delay cycling over 150, 400 and 700, the tape moved by a
    # phase drawn for each run (0 to 7.5 ns) plus a quarter clock period a
    # track, so the tone starts at another sampling phase on each track.
    #   a, b  the grid: 25 to 60 LSB, offsets up to 6 LSB, -0.12% to +1.0%
    #   c     +-8 LSB at 30 and 41 LSB and +0.12%
    #   d, e  52 to 60 LSB with offsets of 4 to 6 LSB of one sign, +0.44% to +1.0%
    #   f, g  25 to 28 LSB, the offsets of a and b, -0.12% to +1.0%
    #   h, i  EQ_TAPS 11 and 14 only: 53 to 60 LSB, the offsets of d and e,
    #         +0.44% to +0.84%, where set d and e read GAIN highest
    #   j, k  EQ_TAPS 11 and 14 only: 25 LSB, the offsets of a and b, where
    #         the other sets read GAIN lowest
    python3 - "${taps_list[@]}" > "$out/run_list.txt" <<'LIST'
import random, sys
random.seed(20261226)
delays = (150, 400, 700)
def run(taps, name, level, speed, seed, offsets):
    phase = random.uniform(0.0, 7.5)
    print(f"t{taps}_l{level}_{name}_v{speed}_s{seed} +seed={seed} +read_level={level / 40} +offset={speed}"
          f" +dc_offset_0={offsets[0]} +dc_offset_1={offsets[1]} +dc_offset_2={offsets[2]} +dc_offset_3={offsets[3]}"
          f" +probe_delay={delays[seed % 3]} +capture_track={seed % 4} +probe_phase={phase:.4f}")
speeds = ("-0.0012", "0.0012", "0.0030", "0.0048", "0.0065", "0.0081", "0.0100")
for taps in sys.argv[1:]:
    for level in (25, 27, 30, 35, 41, 45, 50, 55, 57, 60):
        for speed in speeds:
            for seed in range(1, 11):
                run(taps, "a", level, speed, seed, (-6, 6, -4, 4))
                run(taps, "b", level, speed, seed, (0, 6, -6, 2))
    for level in (30, 41):
        for seed in range(1, 51):
            run(taps, "c", level, "0.0012", seed, (-8, 8, -8, 8))
    for level in range(52, 61):
        for speed in ("0.0044", "0.0060", "0.0079", "0.0090", "0.0100"):
            for seed in range(1, 7):
                run(taps, "d", level, speed, seed, (6, 6, 4, 5))
                run(taps, "e", level, speed, seed, (-6, -6, -4, -5))
    for level in (25, 26, 27, 28):
        for speed in speeds:
            for seed in range(11, 17):
                run(taps, "f", level, speed, seed, (-6, 6, -4, 4))
                run(taps, "g", level, speed, seed, (0, 6, -6, 2))
    if taps in ("11", "14"):
        for level in range(53, 61):
            for speed in ("0.0044", "0.0052", "0.0060", "0.0068", "0.0076", "0.0084"):
                for seed in range(21, 31):
                    run(taps, "h", level, speed, seed, (6, 6, 4, 5))
                    run(taps, "i", level, speed, seed, (-6, -6, -4, -5))
        for speed in speeds:
            for seed in range(21, 51):
                run(taps, "j", 25, speed, seed, (-6, 6, -4, 4))
                run(taps, "k", 25, speed, seed, (0, 6, -6, 2))
LIST
    if [[ -n ${PROBE_LIMIT:-} ]]; then
        awk -v n="$PROBE_LIMIT" '{ taps = $1; sub(/_.*/, "", taps); if (++count[taps] <= n) print }' "$out/run_list.txt" > "$out/run_list.short"
        mv "$out/run_list.short" "$out/run_list.txt"
    fi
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
bench_bounds = {"gain": 0, "baseline": 0}
for name in names:
    log = out / "runs" / f"{name}.log"
    if not log.exists():
        problems.append(f"{name}: no log")
        continue
    text = log.read_text()
    taps, level, group = re.match(r"t(\d+)_l(\d+)_([a-k])_", name).groups()
    speed = float(plusargs[name]["offset"]) * 100.0
    offsets = {t: float(plusargs[name][f"dc_offset_{t}"]) for t in range(4)}
    baseline = {int(m.group(1)): float(m.group(2)) for m in re.finditer(r"ACQUISITION track (\d) BASELINE (-?[0-9.]+) LSB", text)}
    gains = {int(m.group(1)): (int(m.group(2), 16), int(m.group(3), 16))
             for m in re.finditer(r"ACQUISITION track (\d) .*GAIN ([0-9a-f]{3}) on the tone, ([0-9a-f]{3}) on data", text)}
    data5 = {int(m.group(1)): int(m.group(2), 16) for m in re.finditer(r"PROBE track (\d) GAIN ([0-9a-f]{3}) on data 5000", text)}
    window = {int(m.group(1)): (int(m.group(2), 16), int(m.group(3), 16), int(m.group(4)), float(m.group(5)), float(m.group(6)), int(m.group(7)), float(m.group(8)))
              for m in re.finditer(r"PROBE track (\d) window GAIN ([0-9a-f]{3}) to ([0-9a-f]{3}) in (\d+) cycles before its end, "
                                   r"BASELINE (-?[0-9.]+) to (-?[0-9.]+) LSB in (\d+) cycles before its end and (-?[0-9.]+) LSB 1400 cycles before it", text)}
    peaks = {int(m.group(1)): int(m.group(2)) for m in re.finditer(r"PROBE track (\d) taps beside the main tap at most (\d+) in magnitude", text)}
    where = re.search(r"PROBE track (\d) data bits in error after the tone:(.*)", text)
    phase = re.search(r"ACQUISITION track (\d) tone phase (correct|half a bit off)", text)
    errs = re.search(r"errors (\d+) of 2000 after the tone", text)
    # every ERROR line but the bench's gain-ratio and BASELINE bounds, which this probe measures
    errors = [l for l in text.splitlines() if l.startswith("ERROR")]
    def bound(l):
        return "GAIN on the tone is" in l or ("BASELINE reads" in l and "near the tone's end" in l)
    bench_bounds["gain"] += sum(1 for l in errors if "GAIN on the tone is" in l)
    bench_bounds["baseline"] += sum(1 for l in errors if "BASELINE reads" in l and "near the tone's end" in l)
    other = [l for l in errors if not bound(l)]
    if not (len(baseline) == len(gains) == len(window) == len(data5) == len(peaks) == 4 and phase and errs and where
            and all(window[t][2] == 400 and window[t][5] == 230 and abs(window[t][6]) < 999 for t in range(4))
            and int(phase.group(1)) == int(plusargs[name]["capture_track"])
            and ("BENCH PASS" in text or "BENCH FAIL" in text)):
        problems.append(f"{name}: lines missing or windows incomplete")
        continue
    for t in range(4):
        w = window[t]
        data6 = gains[t][1]
        rows.append(dict(name=name, track=t, taps=int(taps), level=int(level), group=group, offset=offsets[t], speed=speed,
                         gain_low=min(w[0] / data6, w[0] / data5[t]), gain_high=max(w[1] / data6, w[1] / data5[t]),
                         bench_baseline=baseline[t] - offsets[t], early=w[6] - offsets[t],
                         late_low=w[3] - offsets[t], late_high=w[4] - offsets[t], peak=peaks[t]))
    if phase.group(2) != "correct":
        findings.append(f"{name}: track {phase.group(1)} held the tone half a bit off")
    if int(errs.group(1)) != 0:
        findings.append(f"{name}: {errs.group(1)} data errors after the tone, at bits {', '.join(where.group(2).split())}")
    findings.extend(f"{name}: {line}" for line in other)
if problems:
    print("\n".join(problems[:20]))
    sys.exit(1)

def rng(sel, low, high, fmt="{:.3f}"):
    return f"{fmt.format(min(r[low] for r in sel))} to {fmt.format(max(r[high] for r in sel))}"
def cls(r):
    if abs(r["offset"]) > 6: return "30 and 41 LSB, +-8 LSB"
    if r["level"] <= 28: return "25 to 28 LSB"
    if r["level"] <= 50: return "30 to 50 LSB"
    return "52 to 60 LSB"
order = ["25 to 28 LSB", "30 to 50 LSB", "52 to 60 LSB", "30 and 41 LSB, +-8 LSB"]
print(f"acquisition_gain: {len(names)} runs, {len(rows)} tracks; bench errors other than its gain-ratio and BASELINE bounds: {len(findings)}")
for line in findings:
    print(f"  {line}")
print(f"bench's own bounds failed: gain ratio {bench_bounds['gain']} tracks, BASELINE at its read {bench_bounds['baseline']} tracks")
print("BASELINE minus the offset, LSB | tracks | bench's read | 1,400 cycles before the end | every cycle of the last 230")
for taps in sorted(set(r["taps"] for r in rows)) + [None]:
    for label, sel in (("offsets up to +-6 LSB", [r for r in rows if abs(r["offset"]) <= 6]), ("+-8 LSB", [r for r in rows if abs(r["offset"]) > 6])):
        part = [r for r in sel if taps is None or r["taps"] == taps]
        if not part: continue
        print(f"{'EQ_TAPS ' + str(taps) if taps else 'every EQ_TAPS'}, {label} | {len(part)} | {rng(part, 'bench_baseline', 'bench_baseline', '{:+.2f}')}"
              f" | {rng(part, 'early', 'early', '{:+.2f}')} | {rng(part, 'late_low', 'late_high', '{:+.2f}')}")
print("GAIN in every cycle of the last 400 / GAIN on data, the lower of the reads at +5,000 and +6,000 cycles for the low end, the higher for the high end | tracks | range")
for taps in sorted(set(r["taps"] for r in rows)) + [None]:
    for g in order + ["all"]:
        sel = [r for r in rows if (taps is None or r["taps"] == taps) and (g == "all" or cls(r) == g)]
        if not sel: continue
        print(f"{'EQ_TAPS ' + str(taps) if taps else 'every EQ_TAPS'}, {g} | {len(sel)} | {rng(sel, 'gain_low', 'gain_high')}")
for label, sel in (("under 0.85", sorted((r for r in rows if r["gain_low"] < 0.85), key=lambda r: r["gain_low"])),
                   ("over 1.20", sorted((r for r in rows if r["gain_high"] > 1.20), key=lambda r: -r["gain_high"]))):
    print(f"{label}: {len(sel)} tracks")
    for r in sel[:12]:
        print(f"  {r['name']} track {r['track']}: {r['gain_low']:.3f} to {r['gain_high']:.3f}, offset {r['offset']:+g} LSB, {r['speed']:+.2f}%")
print("largest held tap beside the main tap, 400 cycles before the tone's end, by GAIN on the tone / GAIN on data | tracks | range | median")
for label, low, high in (("under 0.85", 0.0, 0.85), ("0.85 to 1.15", 0.85, 1.15), ("over 1.15", 1.15, 9.0)):
    sel = sorted(r["peak"] for r in rows if low <= (r["gain_low"] + r["gain_high"]) / 2.0 < high)
    if sel:
        print(f"{label} | {len(sel)} | {sel[0]} to {sel[-1]} | {sel[len(sel) // 2]}")
EOF
