#!/usr/bin/env bash
# Pull-in range and acquisition time of the timing loop model on a tone, release against the patched copy
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${PULLIN_DIR:-build/probes/pullin}
jobs=${PULLIN_JOBS:-2}

fail() {
    echo "tone_pullin: FAIL $*"
    exit 1
}

for tool in verilator patch awk; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
rm -rf "$out"
mkdir -p "$out/patched"
cp -r rtl tb "$out/patched/"
patch -s -d "$out/patched" -p1 < eco/acquisition.patch || fail "eco/acquisition.patch does not apply"

# One probe per model, the release's and the patched one
for variant in release patched; do
    model=tb/model
    [[ $variant == patched ]] && model=$out/patched/tb/model
    verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module tone_pullin_tb -Mdir "$out/$variant.obj" -o pullin \
        "$model"/*.sv tb/rdc_channel_pkg.sv tests/probes/tone_pullin_tb.sv \
        > "$out/$variant.build.log" 2>&1 || fail "the $variant probe did not build, see $out/$variant.build.log"
done

# A 2,400-bit tone as the bench writes it, and a long one for the pull-in edge
for variant in release patched; do
    for tone in 2400 8000; do
        log=$out/${variant}_$tone.log
        "$out/$variant.obj/pullin" +tone=$tone > "$log" 2>&1 || fail "the $variant probe crashed, see $log"
        [[ $(grep -c '^PULLIN ' "$log") -eq 12 ]] || fail "the $variant probe printed $(grep -c '^PULLIN ' "$log") of 12 offsets, see $log"
        sed "s/^PULLIN /$variant /" "$log" | grep "^$variant "
    done
done
