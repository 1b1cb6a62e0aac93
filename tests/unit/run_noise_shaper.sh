#!/usr/bin/env bash
# =============================================================================
# run_noise_shaper.sh -- jp_noise_shaper unit test against the model
# =============================================================================
set -euo pipefail

# Usage: run_noise_shaper.sh [verilator|icarus]. Icarus gives the four-state run.
simulator=${1:-verilator}
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${JP_UNIT_WORK:-$root/build/unit}/noise_shaper
mkdir -p "$work"

python3 "$root/tests/unit/noise_shaper_vectors.py" generate "$work"

sources=(
    "$root/rtl/jp_noise_shaper.sv"
    "$root/tests/unit/noise_shaper_tb.sv"
)

case "$simulator" in
    verilator)
        verilator --binary --timing --assert -j 4 \
            -Wno-fatal -Wno-lint -Wno-style \
            --top-module noise_shaper_tb -Mdir "$work/obj" -o noise_shaper_tb \
            "${sources[@]}" > "$work/build.log" 2>&1 \
            || { tail -20 "$work/build.log"; exit 1; }
        "$work/obj/noise_shaper_tb" +dir="$work" > "$work/sim.log"
        ;;
    icarus)
        iverilog -g2012 -s noise_shaper_tb -o "$work/noise_shaper.vvp" \
            "${sources[@]}" > "$work/build.log" 2>&1 \
            || { tail -20 "$work/build.log"; exit 1; }
        vvp -n "$work/noise_shaper.vvp" +dir="$work" > "$work/sim.log"
        ;;
    *)
        echo "run_noise_shaper: unknown simulator $simulator"
        exit 1
        ;;
esac

python3 "$root/tests/unit/noise_shaper_vectors.py" check "$work" "$work/sim.log"
