#!/usr/bin/env bash
# =============================================================================
# run_correct.sh -- jp_correct unit test against the model
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

work=build/unit/correct
sram_models="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$work"

python3 tests/unit/correct_check.py generate "$work"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    -DFUNCTIONAL --top-module correct_tb -Mdir "$work/obj" -o correct_tb \
    tests/unit/correct_tb.sv \
    tests/unit/sg13g2_slgcp_1.sv \
    rtl/jp_correct.sv \
    rtl/jp_corr_table.sv \
    rtl/jp_corr_csa_tree.sv \
    rtl/jp_clock_gate.sv \
    rtl/jp_sram_256x32.sv \
    "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

"$work/obj/correct_tb" +dir="$work" > "$work/sim.log"

python3 tests/unit/correct_check.py check "$work" "$work/sim.log"
