#!/usr/bin/env bash
# =============================================================================
# run_flush.sh -- scan chain flush of the placed netlist
# =============================================================================
set -euo pipefail

# Usage: run_flush.sh [DATABASE]
# DATABASE is a placed database with stitched chains (build/jargeau_pwm/
# 5_place.odb by default). NETLIST=FILE simulates that netlist in place of
# the one written from the database; the chain lengths still come from the
# database. Prints one line per chain and "flush: N passed, N failed", and
# exits with 1 on a failure.
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
database=$(realpath "${1:-build/jargeau_pwm/5_place.odb}")
work=${JP_FLUSH_WORK:-$root/build/scan_flush}
threads=${THREADS:-4}
mkdir -p "$work"

# Kit views
# The typical corner's Liberty gives the cells' functions; the SRAMs need
# only their ports, since shift mode reads nothing from them.
stdcell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_libs=(
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib"
)

# Netlist and chain lengths from the database
cat > "$work/write_netlist.tcl" <<EOF
source flow/settings.tcl
read_db {$database}
source flow/scan_stitch.tcl
write_verilog {$work/netlist.v}
report_scan_chains [ord::get_db_block] {$work/chains.rpt}
EOF
openroad -exit -no_init -threads "$threads" "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || { tail -20 "$work/write_netlist.log"; exit 1; }
netlist=${NETLIST:-$work/netlist.v}
lengths=()
for chain in 0 1 2 3 4 5 6 7; do
    length=$(awk -v chain="$chain" '$1 == chain && $3 ~ /^[0-9]+$/ {print $3}' "$work/chains.rpt")
    if [[ -z "$length" || "$length" -eq 0 ]]; then
        echo "run_flush: chain $chain is not stitched in $database"
        exit 1
    fi
    lengths+=("+length$chain=$length")
done

# Cell models from Liberty
# The kit's Verilog models need delays on Q to shift behind a clock tree in
# Icarus, and Verilator does not take their primitives; Yosys turns the
# Liberty functions into plain Verilog instead. The clock gate, which
# Liberty leaves without a function, has its model in the bench.
yosys -q -l "$work/cells.log" -p "
    read_liberty -ignore_miss_func $stdcell_lib
    write_verilog -noattr $work/cells.v
    $(printf 'read_liberty -lib %s\n' "${sram_libs[@]}")
    write_verilog -noattr -blackboxes $work/srams.v" > /dev/null \
    || { tail -20 "$work/cells.log"; exit 1; }

# Simulation
verilator --binary --timing -j "$threads" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module flush_tb -Mdir "$work/obj" -o flush_tb \
    "$work/cells.v" "$work/srams.v" "$netlist" tests/scan/flush_tb.sv > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; exit 1; }
"$work/obj/flush_tb" "${lengths[@]}" | tee "$work/sim.log"
grep -q '^flush: [0-9]* passed, 0 failed$' "$work/sim.log"
