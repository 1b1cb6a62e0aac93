#!/usr/bin/env bash
# =============================================================================
# run_audio_in.sh -- audio input unit test against the model
# =============================================================================
set -euo pipefail

# Usage: run_audio_in.sh [verilator|icarus]. Icarus gives the four-state run.
simulator=${1:-verilator}
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${JP_UNIT_WORK:-$root/build/unit}/audio_in
seeds=${JP_UNIT_SEEDS:-"1 2 3"}
mkdir -p "$work"

sources=(
    "$root/rtl/jp_sched.sv"
    "$root/rtl/jp_audio_in.sv"
    "$root/tests/unit/audio_in_tb.sv"
)

case "$simulator" in
    verilator)
        verilator --binary --timing -j 4 -Wno-fatal --quiet \
            --top-module audio_in_tb -Mdir "$work/obj" "${sources[@]}"
        ;;
    icarus)
        iverilog -g2012 -s audio_in_tb -o "$work/audio_in.vvp" "${sources[@]}" 2> "$work/iverilog.log" \
            || { cat "$work/iverilog.log"; exit 1; }
        ;;
    *)
        echo "run_audio_in: unknown simulator $simulator"
        exit 1
        ;;
esac

for seed in $seeds; do
    python3 "$root/tests/unit/audio_in_vectors.py" --seed "$seed" --out "$work/vectors_$seed.txt"
    if [ "$simulator" = verilator ]; then
        "$work/obj/Vaudio_in_tb" +vectors="$work/vectors_$seed.txt"
    else
        vvp -n "$work/audio_in.vvp" +vectors="$work/vectors_$seed.txt"
    fi
done
