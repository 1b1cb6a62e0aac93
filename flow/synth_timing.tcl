# =============================================================================
# synth_timing.tcl -- slow-corner timing of the synthesized netlist
# =============================================================================

# Ideal clocks and no wires, so the figures are an early estimate. Run by
# OpenROAD with IN (the netlist) and OUT (the report); SIGNOFF_MODE picks the
# mode of the constraints.
source flow/settings.tcl

set netlist_file $::env(IN)
set report_file  $::env(OUT)
set path_count   20

# Slow corner
read_liberty $stdcell_lib(slow)
foreach lib $sram_libs(slow) {
    read_liberty $lib
}

# Netlist and constraints
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_verilog $netlist_file
link_design $design
read_sdc $sdc_file

# Reports
set report [open $report_file w]
puts $report "netlist $netlist_file"
puts $report "corner  slow"
puts $report "mode    $mode"
close $report

report_checks -path_delay max -group_path_count $path_count -format end >> $report_file
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report_file
report_checks -path_delay min -group_path_count $path_count -format end >> $report_file
report_worst_slack -max -digits 3 >> $report_file
report_tns -max -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file
report_tns -min -digits 3 >> $report_file
set report [open $report_file a]
puts $report "setup violating endpoints [sta::endpoint_violation_count max]"
puts $report "hold violating endpoints  [sta::endpoint_violation_count min]"
close $report
check_setup -verbose >> $report_file
