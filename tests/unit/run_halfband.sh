#!/usr/bin/env bash
# =============================================================================
# run_halfband.sh -- build and run the half-band unit test
# =============================================================================
# Usage: tests/unit/run_halfband.sh [verilator|icarus]
# BUILD_DIR overrides the output folder (default build/unit/halfband).
set -euo pipefail
cd "$(dirname "$0")/../.."

simulator="${1:-verilator}"
build="${BUILD_DIR:-build/unit/halfband}"
threads=4
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$build"

# Generated coefficient file matches its generator
python3 model/halfband_design.py "$build/hb_default_coeffs.hex" > "$build/design.log"
grep -v "^wrote" "$build/design.log"
if ! diff <(grep -v '^//' "$build/hb_default_coeffs.hex") <(grep -v '^//' tests/cases/hb_default_coeffs.hex) > /dev/null; then
    echo "run_halfband: tests/cases/hb_default_coeffs.hex differs from model/halfband_design.py"
    exit 1
fi

# Stimulus and expected outputs from the model
python3 tests/unit/halfband_vectors.py "$build"

sources=(
    rtl/jp_sram_256x32.sv
    rtl/jp_clock_gate.sv
    rtl/jp_hb_multiply.sv
    rtl/jp_hb_mac.sv
    rtl/jp_hb_history.sv
    rtl/jp_halfband.sv
    tests/unit/halfband_tb.sv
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
        verilator --binary --timing -j "$threads" -DFUNCTIONAL --timescale 1ns/1ps \
            -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
            --top-module halfband_tb -Mdir "$build/obj" \
            "${sources[@]}" "${kit_models[@]}" > "$build/verilator.log" 2>&1 \
            || { tail -20 "$build/verilator.log"; exit 1; }
        "$build/obj/Vhalfband_tb" +vectors="$build" | tee "$build/sim.log"
        ;;
    icarus)
        iverilog -g2012 -DFUNCTIONAL -s halfband_tb -o "$build/halfband.vvp" \
            "${sources[@]}" "${kit_models[@]}" > "$build/iverilog.log" 2>&1 \
            || { tail -20 "$build/iverilog.log"; exit 1; }
        vvp -n "$build/halfband.vvp" +vectors="$build" | tee "$build/sim.log"
        ;;
    *)
        echo "run_halfband: unknown simulator $simulator"
        exit 1
        ;;
esac

grep -q "halfband_tb: [0-9]* passed, 0 failed" "$build/sim.log"
