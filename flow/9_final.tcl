# =============================================================================
# 9_final.tcl -- final database, DEF, GDS, netlist and reports
# =============================================================================

source flow/settings.tcl
read_db $::env(IN)
source flow/corners.tcl
source scripts/utilization.tcl
source scripts/banned_cells.tcl
source scripts/clock_report.tcl

set block       [ord::get_db_block]
set report_dir  [file dirname $::env(OUT)]/reports
set base        [file rootname $::env(OUT)]
file mkdir $report_dir
set stage_start [clock seconds]

# =============================================================================
# Database, DEF and netlist
# =============================================================================

# Supply pins of every cell that the tree, repair and fill added
global_connect

# Fixed status of the spare cells (flow/spare_status.tcl)
source flow/spare_status.tcl
set spare_log [open $report_dir/9_final_spare_status.rpt w]
restore_spare_status $report_dir/4_spares.txt $spare_log
close $spare_log

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $::env(OUT)
write_def $base.def

# Netlist without fill cells
set fill_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match sg13g2_fill_* [$master getName]]
            || [string match sg13g2_decap_* [$master getName]]} {
            lappend fill_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $fill_masters $base.v

# =============================================================================
# GDS
# =============================================================================

# KLayout reads the DEF with the platform's technology file and layer map,
# and puts the cells' and SRAMs' own layouts in place of their LEF views.
set lef_files    [concat [list $tech_lef $stdcell_lef] $sram_lefs]
set gds_files    [list $stdcell_dir/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
    lappend gds_files $sram_dir/gds/$master.gds
}
file delete -force $base.gds
exec klayout -b -r flow/stream_gds.py \
    -rd def_file=$base.def \
    -rd gds_file=$base.gds \
    -rd top=$design \
    -rd tech_file=$platform_dir/sg13g2.lyt \
    -rd map_file=$platform_dir/sg13g2.map \
    -rd lef_files=$lef_files \
    -rd cell_gds_files=$gds_files \
    > $report_dir/9_final_stream.log 2>@1
if {![file exists $base.gds]} {
    error "no GDS written, see $report_dir/9_final_stream.log"
}

# =============================================================================
# Extracted timing
# =============================================================================

# Parasitics of the three corners
read_extracted_parasitics $base

# Constraints of the functional mode, clocks propagated
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc_file

# =============================================================================
# Reports
# =============================================================================

set stage_seconds [expr {[clock seconds] - $stage_start}]
set timing [open $report_dir/9_final_timing.rpt w]
puts $timing "Extracted parasitics, functional mode"
foreach {corner check} {slow_1p08V_125C max slow_1p08V_125C min fast_1p32V_m40C max
                        fast_1p32V_m40C min typ_1p20V_25C max} {
    puts $timing [format "  %-16s %-5s worst %8.3f ns  total %9.3f ns" $corner \
        [dict get {max setup min hold} $check] \
        [worst_slack -corner $corner -$check] [total_negative_slack -corner $corner -$check]]
}
puts $timing "stage run time        $stage_seconds s at $threads threads"
close $timing
report_checks -scenes slow_1p08V_125C -path_delay max -group_path_count 10 \
    -fields {slew capacitance fanout} -digits 3 >> $report_dir/9_final_timing.rpt
report_checks -scenes fast_1p32V_m40C -path_delay min -group_path_count 10 \
    -digits 3 >> $report_dir/9_final_timing.rpt

set channel [open $report_dir/9_final_clocks.rpt w]
report_clock_tree_figures $channel
close $channel

set channel [open $report_dir/9_final_utilization.rpt w]
report_block_utilization $block $channel
close $channel
set channel [open $report_dir/9_final_banned_cells.rpt w]
report_banned_cells $block $channel
close $channel
