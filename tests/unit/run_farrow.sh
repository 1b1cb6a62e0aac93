#!/usr/bin/env bash
# =============================================================================
# run_farrow.sh -- jp_farrow unit test against the model
# =============================================================================
set -euo pipefail

# Usage: run_farrow.sh [verilator|icarus] [FARROW_MULTS...]. Icarus gives the
# four-state run. Without a list, FARROW_MULTS = 1, 2 and 3 are run.
simulator=${1:-verilator}
shift || true
multipliers=("${@:-1 2 3}")
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${JP_UNIT_WORK:-$root/build/unit}/farrow
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$work"

python3 "$root/tests/unit/farrow_vectors.py" rounding
python3 "$root/tests/unit/farrow_vectors.py" generate "$work"

sources=(
    "$root/rtl/jp_clock_gate.sv"
    "$root/rtl/jp_fw_csa_tree.sv"
    "$root/rtl/jp_fw_mac.sv"
    "$root/rtl/jp_fw_window.sv"
    "$root/rtl/jp_farrow.sv"
    "$root/tests/unit/farrow_tb.sv"
)
kit_models=(
    "$cells/sg13g2_udp.v"
    "$cells/sg13g2_stdcell.v"
)

status=0
for count in ${multipliers[*]}; do
    run="$work/mults_$count"
    mkdir -p "$run"
    case "$simulator" in
        verilator)
            verilator --binary --timing -j 4 -GFARROW_MULTS="$count" \
                -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
                --top-module farrow_tb -Mdir "$run/obj" -o farrow_tb \
                "${sources[@]}" "${kit_models[@]}" > "$run/build.log" 2>&1 \
                || { tail -20 "$run/build.log"; exit 1; }
            "$run/obj/farrow_tb" +dir="$work" > "$run/sim.log"
            ;;
        icarus)
            iverilog -g2012 -P farrow_tb.FARROW_MULTS="$count" -s farrow_tb -o "$run/farrow.vvp" \
                "${sources[@]}" "${kit_models[@]}" > "$run/build.log" 2>&1 \
                || { tail -20 "$run/build.log"; exit 1; }
            vvp -n "$run/farrow.vvp" +dir="$work" > "$run/sim.log"
            ;;
        *)
            echo "run_farrow: unknown simulator $simulator"
            exit 1
            ;;
    esac
    echo "FARROW_MULTS = $count"
    python3 "$root/tests/unit/farrow_vectors.py" check "$work" "$run/sim.log" || status=1
done
exit $status
