#!/usr/bin/env bash
# =============================================================================
# run_rail.sh -- rail CIC, FIR and reciprocal unit test against the model
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

work=build/unit/rail
sram_models="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$work"

python3 tests/unit/rail_check.py generate "$work"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    -DFUNCTIONAL --top-module rail_tb -Mdir "$work/obj" -o rail_tb \
    tests/unit/rail_tb.sv \
    rtl/jp_rail_cic.sv \
    rtl/jp_rail_fir.sv \
    rtl/jp_recip.sv \
    rtl/jp_corr_csa_tree.sv \
    rtl/jp_sync2.sv \
    rtl/jp_sram_256x16.sv \
    "$sram_models/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

"$work/obj/rail_tb" +dir="$work" > "$work/sim.log"

python3 tests/unit/rail_check.py check "$work" "$work/sim.log"
