# =============================================================================
# 3_scan.tcl -- replace every flop by its scan twin
# =============================================================================

source flow/settings.tcl
source flow/corners.tcl
read_db $::env(IN)

set block      [ord::get_db_block]
set report_dir [file dirname $::env(OUT)]/reports
file mkdir $report_dir

proc count_masters {block} {
    set counts [dict create]
    foreach inst [$block getInsts] {
        dict incr counts [[$inst getMaster] getName]
    }
    return $counts
}

# Scan twins
# scan_replace runs before the power grid, since it crashes on this kit once
# the grid is built. The scan enable and scan data pins stay open until the
# chains are stitched.
set before [count_masters $block]
scan_replace
set after [count_masters $block]

# Every flop replaced
# A flop is a cell of the kit's sg13g2_df* families; its twin is sg13g2_sdf*.
set plain_flops 0
set scan_flops  0
dict for {master count} $after {
    if {[string match sg13g2_df* $master]} {
        incr plain_flops $count
    }
    if {[string match sg13g2_sdf* $master]} {
        incr scan_flops $count
    }
}
if {$plain_flops > 0} {
    error "$plain_flops flops have no scan twin"
}

# Report
set report [open $report_dir/3_scan.rpt w]
puts $report [format "%-24s %8s %8s" master before after]
foreach master [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    if {![string match sg13g2_*df* $master]} {
        continue
    }
    set old [expr {[dict exists $before $master] ? [dict get $before $master] : 0}]
    set new [expr {[dict exists $after $master] ? [dict get $after $master] : 0}]
    puts $report [format "%-24s %8d %8d" $master $old $new]
}
puts $report [format "%-24s %8d" "scan flops" $scan_flops]
close $report

write_db $::env(OUT)
