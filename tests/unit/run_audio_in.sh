#!/usr/bin/env bash
# =============================================================================
# run_audio_in.sh -- audio input unit test against the model
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${JP_UNIT_WORK:-$root/build/unit}/audio_in
seeds=${JP_UNIT_SEEDS:-"1 2 3"}
mkdir -p "$work"

verilator --binary --timing -j 4 -Wno-fatal --quiet \
    --top-module audio_in_tb -Mdir "$work/obj" \
    "$root/rtl/jp_sched.sv" \
    "$root/rtl/jp_audio_in.sv" \
    "$root/tests/unit/audio_in_tb.sv"

for seed in $seeds; do
    python3 "$root/tests/unit/audio_in_vectors.py" --seed "$seed" --out "$work/vectors_$seed.txt"
    "$work/obj/Vaudio_in_tb" +vectors="$work/vectors_$seed.txt"
done
