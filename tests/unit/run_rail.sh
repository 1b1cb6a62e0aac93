#!/usr/bin/env bash
# =============================================================================
# run_rail.sh -- rail CIC, FIR and reciprocal unit test against the model
# =============================================================================
set -euo pipefail

# Usage: run_rail.sh [verilator|icarus]. Icarus gives the four-state run.
# JP_RAIL_FIR names a replacement for rtl/jp_rail_fir.sv, so that the checks
# can be run against an earlier version of the filter.
simulator=${1:-verilator}
root=$(cd "$(dirname "$0")/../.." && pwd)
fir_source=${JP_RAIL_FIR:-$root/rtl/jp_rail_fir.sv}
work=${JP_UNIT_WORK:-$root/build/unit}/rail
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$work"

python3 "$root/tests/unit/rail_check.py" generate "$work"

sources=(
    "$root/rtl/jp_sync2.sv"
    "$root/rtl/jp_sram_256x16.sv"
    "$root/rtl/jp_corr_csa_tree.sv"
    "$root/rtl/jp_rail_cic.sv"
    "$fir_source"
    "$root/rtl/jp_recip.sv"
    "$root/tests/unit/rail_tb.sv"
)
kit_models=(
    "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# FUNCTIONAL selects the kit SRAM model without timing checks
case "$simulator" in
    verilator)
        verilator --binary --timing -j 4 -DFUNCTIONAL \
            -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
            --top-module rail_tb -Mdir "$work/obj" -o rail_tb \
            "${sources[@]}" "${kit_models[@]}" > "$work/build.log" 2>&1 \
            || { tail -20 "$work/build.log"; exit 1; }
        "$work/obj/rail_tb" +dir="$work" > "$work/sim.log"
        ;;
    icarus)
        iverilog -g2012 -DFUNCTIONAL -s rail_tb -o "$work/rail.vvp" \
            "${sources[@]}" "${kit_models[@]}" > "$work/build.log" 2>&1 \
            || { tail -20 "$work/build.log"; exit 1; }
        vvp -n "$work/rail.vvp" +dir="$work" > "$work/sim.log"
        ;;
    *)
        echo "run_rail: unknown simulator $simulator"
        exit 1
        ;;
esac

python3 "$root/tests/unit/rail_check.py" check "$work" "$work/sim.log"
