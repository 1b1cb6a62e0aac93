# =============================================================================
# 1_synth.tcl -- Yosys synthesis to the slow-corner cell library
# =============================================================================

yosys -import
source flow/settings.tcl

set netlist_file  $::env(OUT)
set output_base   [file rootname $netlist_file]
set farrow_mults  $::env(FARROW_MULTS)
set rtl_files     $::env(RTL_FILES)
set include_dirs  $::env(RTL_INCLUDES)
set cell_lib      $stdcell_lib(slow)
set abc_target_ps [expr {round($core_period_ns * 1000.0)}]

# Kit cells and SRAMs as black boxes
read_liberty -lib $cell_lib
foreach lib $sram_libs(slow) {
    read_liberty -lib $lib
}

# RTL
set include_args {}
foreach dir $include_dirs {
    lappend include_args -I $dir
}
read_slang --top $design -G FARROW_MULTS=$farrow_mults --threads $threads \
    --ignore-assertions {*}$include_args {*}$rtl_files
hierarchy -check -top $design

# Register arrays
# Each unpacked array of registers is mapped to flops here, one word at a
# time, so that every flop keeps its RTL name. Left to synth, the memory
# passes merged the words of u_correct.remainder_3 [8 x 14 bits] into two
# words of 56 bits, whose flops were then named remainder_3[1][0] to
# remainder_3[1][55]: names of other RTL registers. Sign-off's rtl check
# paired them by name on run P8 and failed (runs/closure.rst, section 9).
yosys proc
memory_collect
memory_map

# Generic synthesis
# Booth multipliers and Kogge-Stone carry chains, since every pipeline stage
# holds one partial-product tree or one carry chain within the core period.
synth -top $design -flatten -booth -extra-map +/choices/kogge-stone.v -noabc

# Register names
# Each flop is named after the register bit it holds, so that equivalence
# proofs match registers by name.
splitnets
yosys rename -wire t:*DFF*

# Cells that no stage may use
set dont_use_args {}
foreach cell $kit_dont_use {
    lappend dont_use_args -dont_use $cell
}

# Flops
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt -purge

# Logic
# ABC's delay-driven mapper at the core period, then buffering and sizing
# for the same target.
set abc_commands [list strash dch "map -B 0.9 -D $abc_target_ps" topo "stime -c" \
    "buffer -c" "upsize -c -D $abc_target_ps" "dnsize -c -D $abc_target_ps" "stime -c"]
set abc_script +[string map {" " ,} [join $abc_commands ";"]]
abc -liberty $cell_lib -script $abc_script {*}$dont_use_args

# Constants and pass-through ports
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer
check -assert -mapped

# Netlist and reports
write_verilog -noattr -noexpr -nohex -nodec $netlist_file
set stat_args [list -liberty $cell_lib]
foreach lib $sram_libs(slow) {
    lappend stat_args -liberty $lib
}
tee -o $output_base.stat stat {*}$stat_args
source flow/synth_report.tcl
