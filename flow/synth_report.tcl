# =============================================================================
# synth_report.tcl -- cell counts of the synthesized netlist
# =============================================================================

# Sourced at the end of 1_synth.tcl, with the mapped design loaded.
# Buffers are ABC's own (fanout and sizing), so the planned size is counted
# without them.

proc count_cells {args} {
    set found [tee -q -s result.string select -count {*}$args]
    return [lindex [regexp -inline {\d+} $found] 0]
}

set all_cells   [count_cells t:*]
set buffers     [count_cells t:sg13g2_buf_*]
set ties        [count_cells t:sg13g2_tie*]
set flops       [count_cells t:sg13g2_df* t:sg13g2_sdf*]
set clock_gates [count_cells t:$clock_gate_cell]
set macros      [count_cells t:RM_IHPSG13_*]

set report [open $output_base.cells w]
puts $report [format "%-24s %s" farrow_mults $farrow_mults]
puts $report [format "%-24s %d" cells $all_cells]
puts $report [format "%-24s %d" abc_buffers $buffers]
puts $report [format "%-24s %d" cells_without_buffers [expr {$all_cells - $buffers}]]
puts $report [format "%-24s %d" ties $ties]
puts $report [format "%-24s %d" flops $flops]
puts $report [format "%-24s %d" clock_gates $clock_gates]
puts $report [format "%-24s %d" macros $macros]
close $report
