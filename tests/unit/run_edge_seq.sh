#!/usr/bin/env bash
# =============================================================================
# run_edge_seq.sh -- edge sequencer unit test against the model
# =============================================================================
set -euo pipefail

# Usage: run_edge_seq.sh [verilator|icarus]. Icarus gives the four-state run.
simulator=${1:-verilator}
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${JP_UNIT_WORK:-$root/build/unit}/edge_seq
seeds=${JP_UNIT_SEEDS:-"1 2 3"}
mkdir -p "$work"

sources=(
    "$root/rtl/jp_reset_sync.sv"
    "$root/rtl/jp_sched.sv"
    "$root/rtl/jp_edge_seq.sv"
    "$root/tests/unit/edge_seq_tb.sv"
)

case "$simulator" in
    verilator)
        verilator --binary --timing -j 4 -Wno-fatal --quiet \
            --top-module edge_seq_tb -Mdir "$work/obj" "${sources[@]}"
        ;;
    icarus)
        iverilog -g2012 -s edge_seq_tb -o "$work/edge_seq.vvp" "${sources[@]}" 2> "$work/iverilog.log" \
            || { cat "$work/iverilog.log"; exit 1; }
        ;;
    *)
        echo "run_edge_seq: unknown simulator $simulator"
        exit 1
        ;;
esac

for seed in $seeds; do
    python3 "$root/tests/unit/edge_seq_vectors.py" --seed "$seed" --out "$work/vectors_$seed.txt"
    if [ "$simulator" = verilator ]; then
        "$work/obj/Vedge_seq_tb" +vectors="$work/vectors_$seed.txt"
    else
        vvp -n "$work/edge_seq.vvp" +vectors="$work/vectors_$seed.txt"
    fi
done
