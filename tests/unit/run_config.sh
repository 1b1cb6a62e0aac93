#!/usr/bin/env bash
# =============================================================================
# run_config.sh -- configuration interface unit test
# =============================================================================
set -euo pipefail

# Usage: run_config.sh [verilator|icarus]. Icarus gives the four-state run.
simulator=${1:-verilator}
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${JP_UNIT_WORK:-$root/build/unit}/config
seeds=${JP_UNIT_SEEDS:-"1 2 3"}
mkdir -p "$work"

sources=(
    "$root/rtl/jp_reset_sync.sv"
    "$root/rtl/jp_axil.sv"
    "$root/rtl/jp_cfg_regs.sv"
    "$root/rtl/jp_win_core.sv"
    "$root/tests/unit/config_tb.sv"
)

case "$simulator" in
    verilator)
        # No output splitting: Verilator 5.046 loses a fork's sync variable
        # when it splits the long test process across C++ files.
        verilator --binary --timing -j 4 -Wno-fatal --quiet \
            --output-split 0 --output-split-cfuncs 0 \
            --top-module config_tb -Mdir "$work/obj" "${sources[@]}"
        ;;
    icarus)
        iverilog -g2012 -s config_tb -o "$work/config.vvp" "${sources[@]}" 2> "$work/iverilog.log" \
            || { cat "$work/iverilog.log"; exit 1; }
        ;;
    *)
        echo "run_config: unknown simulator $simulator"
        exit 1
        ;;
esac

# The seed moves the owners' free cycles
if [ "$simulator" = verilator ]; then
    for seed in $seeds; do
        "$work/obj/Vconfig_tb" +verilator+seed+"$seed"
    done
else
    vvp -n "$work/config.vvp"
fi
