#!/usr/bin/env bash
# =============================================================================
# run_correct.sh -- jp_correct unit test against the model
# =============================================================================
set -euo pipefail

# Usage: run_correct.sh [verilator|icarus]. Icarus gives the four-state run.
simulator=${1:-verilator}
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${JP_UNIT_WORK:-$root/build/unit}/correct
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$work"

python3 "$root/tests/unit/correct_check.py" generate "$work"

sources=(
    "$root/rtl/jp_clock_gate.sv"
    "$root/rtl/jp_sram_256x32.sv"
    "$root/rtl/jp_corr_csa_tree.sv"
    "$root/rtl/jp_corr_table.sv"
    "$root/rtl/jp_correct.sv"
    "$root/tests/unit/correct_tb.sv"
)
kit_models=(
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$cells/sg13g2_udp.v"
    "$cells/sg13g2_stdcell.v"
)

# FUNCTIONAL selects the kit SRAM model without timing checks
case "$simulator" in
    verilator)
        verilator --binary --timing -j 4 -DFUNCTIONAL \
            -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
            --top-module correct_tb -Mdir "$work/obj" -o correct_tb \
            "${sources[@]}" "${kit_models[@]}" > "$work/build.log" 2>&1 \
            || { tail -20 "$work/build.log"; exit 1; }
        "$work/obj/correct_tb" +dir="$work" > "$work/sim.log"
        ;;
    icarus)
        iverilog -g2012 -DFUNCTIONAL -s correct_tb -o "$work/correct.vvp" \
            "${sources[@]}" "${kit_models[@]}" > "$work/build.log" 2>&1 \
            || { tail -20 "$work/build.log"; exit 1; }
        vvp -n "$work/correct.vvp" +dir="$work" > "$work/sim.log"
        ;;
    *)
        echo "run_correct: unknown simulator $simulator"
        exit 1
        ;;
esac

python3 "$root/tests/unit/correct_check.py" check "$work" "$work/sim.log"
