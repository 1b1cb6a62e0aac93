#!/usr/bin/env bash
# =============================================================================
# run_swap_reset.sh -- page swap across a core reset, whole block
# =============================================================================
set -euo pipefail

# Usage: run_swap_reset.sh. JP_RTL_DIR names another folder holding the
# design.json files by their base names (default rtl/).
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${JP_UNIT_WORK:-$root/build/unit}/swap_reset
rtl_dir=$(realpath "${JP_RTL_DIR:-$root/rtl}")
threads=4
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$work"

# Design sources: the files of design.json, taken from the RTL folder
[ -f "$root/design.json" ] || { echo "run_swap_reset: design.json not found"; exit 1; }
mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
sources=()
for file in "${rtl_files[@]}"; do
    source="$rtl_dir/$(basename "$file")"
    [ -f "$source" ] || { echo "run_swap_reset: $source not found"; exit 1; }
    sources+=("$source")
done

kit_models=(
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$cells/sg13g2_udp.v"
    "$cells/sg13g2_stdcell.v"
)

# Bench files: the register map and the AXI master are the top-level bench's own
bench_files=(
    "$root/tb/jp_tb_pkg.sv"
    "$root/tb/jp_tb_axi_master.sv"
    "$root/tests/unit/swap_reset_tb.sv"
)

# FUNCTIONAL selects the kit SRAM model without timing checks
verilator --binary --timing -j "$threads" -DFUNCTIONAL --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module swap_reset_tb -Mdir "$work/obj" -o swap_reset_tb \
    "${sources[@]}" "${kit_models[@]}" "${bench_files[@]}" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; exit 1; }

"$work/obj/swap_reset_tb" +coefficients="$root/tests/cases/hb_default_coeffs.hex" \
    > "$work/sim.log" 2>&1 || true
grep '^swap_reset' "$work/sim.log" || true

# The verdict line must be there and count no failure
summary=$(grep -E '^swap_reset: [0-9]+ passed, [0-9]+ failed$' "$work/sim.log" || true)
if [ -z "$summary" ]; then
    echo "run_swap_reset: the simulation ended without a verdict; see $work/sim.log"
    tail -5 "$work/sim.log"
    exit 1
fi
failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed$/\1/')
[ "$failed" -eq 0 ]
