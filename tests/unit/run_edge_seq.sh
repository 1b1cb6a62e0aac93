#!/usr/bin/env bash
# =============================================================================
# run_edge_seq.sh -- edge sequencer unit test against the model
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${JP_UNIT_WORK:-$root/build/unit}/edge_seq
seeds=${JP_UNIT_SEEDS:-"1 2 3"}
mkdir -p "$work"

verilator --binary --timing -j 4 -Wno-fatal --quiet \
    --top-module edge_seq_tb -Mdir "$work/obj" \
    "$root/rtl/jp_reset_sync.sv" \
    "$root/rtl/jp_sched.sv" \
    "$root/rtl/jp_edge_seq.sv" \
    "$root/tests/unit/edge_seq_tb.sv"

for seed in $seeds; do
    python3 "$root/tests/unit/edge_seq_vectors.py" --seed "$seed" --out "$work/vectors_$seed.txt"
    "$work/obj/Vedge_seq_tb" +vectors="$work/vectors_$seed.txt"
done
