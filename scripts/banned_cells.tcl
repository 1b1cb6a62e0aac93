# =============================================================================
# banned_cells.tcl -- cells the kit update bans, projected ECO changes
# =============================================================================
#
# Sourced by a stage script, it defines report_banned_cells. Run alone, as
#   IN=build/jargeau_pwm/5_place.odb openroad -exit scripts/banned_cells.tcl
# it prints the figures of that database and exits with 1 when the
# projected change count exceeds the ECO's limit.

# Banned masters and the changes each instance costs the ECO
# A drive-1 buffer is resized to drive 2 and the slowest delay gate to
# sg13g2_dlygate4sd2_1 (one change each, as the ECO stage does it).
# sg13g2_a221oi_1, which has no other size, becomes two cells
# (sg13g2_a22oi_1 and sg13g2_nor2b_1): one removal and two additions.
# Hold buffers that the ECO adds after the resizes are not projected; the
# ECO's change list gives the measured count.
set banned_changes {
    sg13g2_dlygate4sd3_1 1
    sg13g2_buf_1         1
    sg13g2_a221oi_1      3
}

# The ECO may add, remove or resize at most this share of the frozen cells.
set eco_change_limit 0.15

proc banned_cell_counts {block} {
    set counts [dict create]
    foreach {master changes} $::banned_changes {
        dict set counts $master 0
    }
    set cells 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]
            || [string match sg13g2_fill_* $master]
            || [string match sg13g2_decap_* $master]} {
            continue
        }
        incr cells
        if {[dict exists $counts $master]} {
            dict incr counts $master
        }
    }
    set projected 0
    foreach {master changes} $::banned_changes {
        incr projected [expr {$changes * [dict get $counts $master]}]
    }
    return [dict create counts $counts cells $cells projected $projected \
        limit [expr {int($::eco_change_limit * $cells)}]]
}

proc report_banned_cells {block channel} {
    set figures [banned_cell_counts $block]
    puts $channel [format "%-28s %8s %8s" master count changes]
    foreach {master changes} $::banned_changes {
        set count [dict get $figures counts $master]
        puts $channel [format "%-28s %8d %8d" $master $count [expr {$count * $changes}]]
    }
    puts $channel [format "%-28s %8d" "cells (no fill, no macros)" [dict get $figures cells]]
    puts $channel [format "%-28s %8d" "projected ECO changes" [dict get $figures projected]]
    puts $channel [format "%-28s %8d" "ECO change limit (15%)" [dict get $figures limit]]
}

# Run alone
if {[ord::get_db_block] eq "NULL"} {
    if {![info exists ::env(IN)] || ![file exists $::env(IN)]} {
        error "banned_cells.tcl: set IN to a database"
    }
    read_db $::env(IN)
    report_banned_cells [ord::get_db_block] stdout
    set figures [banned_cell_counts [ord::get_db_block]]
    if {[dict get $figures projected] > [dict get $figures limit]} {
        puts "banned_cells: projected ECO changes exceed the limit"
        exit 1
    }
}
