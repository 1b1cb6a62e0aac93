# =============================================================================
# 4_spares.tcl -- spare cell groups and clusters, fixed and tied
# =============================================================================

source flow/settings.tcl
read_db $::env(IN)
source flow/corners.tcl
source scripts/utilization.tcl
source scripts/banned_cells.tcl

set block      [ord::get_db_block]
set dbu        [$block getDefUnits]
set report_dir [file dirname $::env(OUT)]/reports
file mkdir $report_dir
set stage_start [clock seconds]

# =============================================================================
# Plan figures
# =============================================================================

# Grid pitch and reach of the general groups, from the specification's
# spare cell figures (plan, section 10): the reach is the wire length whose
# splice fits the 1.0 ns budget on the kit update's wire, Manhattan, from a
# row to a group's box; the pitch is the reach rounded down to 10 um.
set spare_pitch_um 190.0
set spare_reach_um 197.0

# Clearance from the history SRAMs' read data outputs, which keeps the
# tap registers' room (distance from a cell's box to a pin's shape)
set spare_pin_clear_um 50.0

# Every spare cell and tie net is named with this prefix
set spare_prefix spare_

# Density of the quick placement, as in 5_place.tcl
set placement_density 0.60

# Loads of one tie net: the kit's Liberty fanout limit
set spare_tie_fanout 8

# Cells of each group kind: master, count
# group is the general mix of gates of every grid and channel group; flop
# is the spare flop that every channel group and every second grid group
# adds, so that each row point has one spare flop within reach while the
# spare flops' clock power stays inside the clock power goal (plan,
# section 10.4); farrow and
# cfg are the two sized clusters, each the specification's sizing case
# mapped twice over by type, plus one sg13g2_buf_4 per crossing net twice
# over (plan, section 10.6).
set spare_table {
    group {
        sg13g2_inv_2           2
        sg13g2_nand2_2         2
        sg13g2_nor2_2          2
        sg13g2_a21oi_2         1
        sg13g2_o21ai_1         1
        sg13g2_mux2_2          1
        sg13g2_xor2_1          1
        sg13g2_xnor2_1         1
        sg13g2_buf_4           1
        sg13g2_dlygate4sd1_1   1
    }
    flop {
        sg13g2_sdfrbp_1        1
    }
    farrow {
        sg13g2_sdfrbp_1       18
        sg13g2_a21oi_1        18
        sg13g2_a22oi_1         2
        sg13g2_and2_1          2
        sg13g2_inv_1          34
        sg13g2_nand2_1         2
        sg13g2_nand2b_1        2
        sg13g2_nand4_1        20
        sg13g2_nor2_1         10
        sg13g2_nor4_1          8
        sg13g2_o21ai_1        16
        sg13g2_buf_4          16
    }
    cfg {
        sg13g2_a21oi_1         2
        sg13g2_and3_1          2
        sg13g2_inv_1           8
        sg13g2_nand2_1         2
        sg13g2_nand2b_1       16
        sg13g2_nand3_1        16
        sg13g2_nand4_1         2
        sg13g2_nor2_1          6
        sg13g2_nor3_1          2
        sg13g2_or4_1           2
        sg13g2_buf_4          18
    }
}

# Cluster sites: cells whose centroid after the quick placement places the
# cluster, and the clock port of the region
set cluster_sites {
    farrow {{u_farrow.fw_data*} {u_farrow.fw_valid*} {u_farrow.fw_chan*}} clk_core
    cfg    {{u_cfg_regs.*}}                                               clk_cfg
}
set group_clock clk_core

# Pins of the spares
# Reset pins tie high, every other data input low. SCD and SCE are left to
# the scan stitch, CLK to the region's clock.
set reset_pins     {RESET_B}
set scan_pins      {SCD SCE}
set clock_pins     {CLK}
lassign $tie_high tie_high_master tie_high_pin
lassign $tie_low  tie_low_master  tie_low_pin

# History SRAMs and their read data outputs
set history_pattern  u_halfband.u_history.*
set data_pin_pattern A_DOUT*

# Cells of the half-band MAC: the unit's cells less the tap registers
set mac_pattern u_halfband.*
set tap_pattern u_halfband.u_history.tap_*

# =============================================================================
# Masters
# =============================================================================

# Each master in the kit's LEF and Liberty, none that the kit update bans
set masters [lsort -unique [concat {*}[lmap {kind mix} $spare_table {dict keys $mix}] \
    $tie_high_master $tie_low_master]]
foreach name $masters {
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        error "4_spares: $name is not in the kit's LEF"
    }
    if {[sta::find_liberty_cell $name] in {"" NULL}} {
        error "4_spares: $name is not in the kit's Liberty"
    }
    if {[dict exists $banned_changes $name]} {
        error "4_spares: the kit update bans $name"
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

set utilization_before [block_utilization $block]

# =============================================================================
# Quick placement for the cluster sites
# =============================================================================

# The cluster sites exist only once the cells are placed. A plain global
# placement at 5_place.tcl's density finds them; every cell it moved then
# goes back to its unplaced state, and 5_place.tcl places the block.
set saved_places {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend saved_places [list $inst [$inst getPlacementStatus] {*}[$inst getLocation]]
    }
}
set quick_start [clock seconds]
global_placement -density $placement_density
set quick_seconds [expr {[clock seconds] - $quick_start}]

# Centroid of a set of cells' centres, in dbu
proc centroid {patterns} {
    set x_sum 0.0
    set y_sum 0.0
    set count 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [$inst getBBox]
                set x_sum [expr {$x_sum + (([$box xMin] + [$box xMax]) / 2.0)}]
                set y_sum [expr {$y_sum + (([$box yMin] + [$box yMax]) / 2.0)}]
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "4_spares: no cell matches $patterns"
    }
    return [list [expr {round($x_sum / $count)}] [expr {round($y_sum / $count)}] $count]
}
set site_centroids [dict create]
foreach {kind patterns clock_port} $cluster_sites {
    dict set site_centroids $kind [centroid $patterns]
}

# MAC centroid: unit cells other than the tap registers
set mac_x 0.0
set mac_y 0.0
set mac_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || ![string match $mac_pattern $name] || [string match $tap_pattern $name]} {
        continue
    }
    set box [$inst getBBox]
    set mac_x [expr {$mac_x + (([$box xMin] + [$box xMax]) / 2.0)}]
    set mac_y [expr {$mac_y + (([$box yMin] + [$box yMax]) / 2.0)}]
    incr mac_count
}
set mac_x [expr {round($mac_x / $mac_count)}]
set mac_y [expr {round($mac_y / $mac_count)}]

foreach entry $saved_places {
    lassign $entry inst status x y
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

# =============================================================================
# Legal places
# =============================================================================

# Hard placement blockages: the SRAM halos and the keep-out
set blocked_boxes {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
# Keep-out: the routing blockage on TopMetal2, as scripts/utilization.tcl finds it
set keep_out {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        set keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend blocked_boxes $keep_out
    }
}
if {$keep_out eq ""} {
    error "4_spares: no keep-out (TopMetal2 blockage) found"
}
# Macros
set history_srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[string match $history_pattern [$inst getName]]} {
            lappend history_srams $inst
        }
    }
}
if {[llength $history_srams] != 4} {
    error "4_spares: found [llength $history_srams] history SRAMs, expected 4"
}

# Half-band channel
# Between the rows of history SRAMs in y, and across their halos in x: the
# halos frame the channel's mouths.
set channel_y_low  ""
set channel_y_high ""
set channel_x_low  ""
set channel_x_high ""
foreach inst $history_srams {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set channel_y_low [expr {$channel_y_low eq "" ? [$box yMax] : max($channel_y_low, [$box yMax])}]
    } else {
        set channel_y_high [expr {$channel_y_high eq "" ? [$box yMin] : min($channel_y_high, [$box yMin])}]
    }
    foreach halo $blocked_boxes {
        lassign $halo x_low y_low x_high y_high
        if {$x_low <= [$box xMin] && $y_low <= [$box yMin] && $x_high >= [$box xMax] && $y_high >= [$box yMax]
            && $halo ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            set channel_x_low  [expr {$channel_x_low eq "" ? $x_low : min($channel_x_low, $x_low)}]
            set channel_x_high [expr {$channel_x_high eq "" ? $x_high : max($channel_x_high, $x_high)}]
        }
    }
}
if {$channel_y_low eq "" || $channel_y_high eq "" || $channel_x_low eq "" || $channel_y_high <= $channel_y_low} {
    error "4_spares: no half-band channel between the history SRAM rows"
}
set channel [list $channel_x_low $channel_y_low $channel_x_high $channel_y_high]
proc in_channel {x y} {
    lassign $::channel x_low y_low x_high y_high
    return [expr {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high}]
}

# Read data outputs of the history SRAMs
# Only the pins whose net has a load: bits 24 to 31 of each word are read
# by nothing, and the tap registers sit by the 24 bits that are read.
set data_pins {}
set data_pins_all 0
foreach inst $history_srams {
    foreach iterm [$inst getITerms] {
        if {![string match $data_pin_pattern [[$iterm getMTerm] getName]]} {
            continue
        }
        incr data_pins_all
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        set box [$iterm getBBox]
        lappend data_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Rows: y range, orientation, origin, site width, free x intervals
# An interval is free of macros, halos, the keep-out and the pins' clearance.
proc subtract_interval {intervals low high} {
    set result {}
    foreach interval $intervals {
        lassign $interval a b
        if {$high <= $a || $low >= $b} {
            lappend result $interval
            continue
        }
        if {$low > $a} {
            lappend result [list $a $low]
        }
        if {$high < $b} {
            lappend result [list $high $b]
        }
    }
    return $result
}
set pin_clear [to_dbu $spare_pin_clear_um]
set rows {}
set sorted_rows [lmap row [$block getRows] {list $row [[$row getBBox] xMin] [[$row getBBox] yMin]}]
set sorted_rows [lsort -integer -index 2 [lsort -integer -index 1 $sorted_rows]]
foreach row [lmap entry $sorted_rows {lindex $entry 0}] {
    set box    [$row getBBox]
    set y_low  [$box yMin]
    set y_high [$box yMax]
    set free   [list [list [$box xMin] [$box xMax]]]
    foreach blocked $blocked_boxes {
        lassign $blocked x_low b_y_low x_high b_y_high
        if {$b_y_low < $y_high && $b_y_high > $y_low} {
            set free [subtract_interval $free $x_low $x_high]
        }
    }
    set open $free
    foreach pin $data_pins {
        lassign $pin x_low p_y_low x_high p_y_high
        set gap [expr {max(0, max($p_y_low - $y_high, $y_low - $p_y_high))}]
        if {$gap < $pin_clear} {
            set reach [expr {int(ceil(sqrt(double($pin_clear) * $pin_clear - double($gap) * $gap)))}]
            set free [subtract_interval $free [expr {$x_low - $reach}] [expr {$x_high + $reach}]]
        }
    }
    lappend rows [dict create y_low $y_low y_high $y_high orient [$row getOrient] \
        origin [lindex [$row getOrigin] 0] site [$row getSpacing] free $free open $open]
}
set site_height [expr {[dict get [lindex $rows 0] y_high] - [dict get [lindex $rows 0] y_low]}]

# Cells placed by this stage, by row index: {x_low x_high} each
set occupied [dict create]

# Nearest legal free place of a cell of the given width to a point:
# {row index, x, Manhattan distance from the cell's centre}, or empty
proc nearest_place {width target_x target_y radius} {
    global rows occupied
    set best ""
    set index 0
    foreach row $rows {
        set centre_y [expr {([dict get $row y_low] + [dict get $row y_high]) / 2}]
        set dy [expr {abs($centre_y - $target_y)}]
        if {$dy > $radius} {
            incr index
            continue
        }
        set free [dict get $row free]
        if {[dict exists $occupied $index]} {
            foreach taken [dict get $occupied $index] {
                set free [subtract_interval $free {*}$taken]
            }
        }
        set origin [dict get $row origin]
        set site   [dict get $row site]
        foreach interval $free {
            lassign $interval a b
            set low  [expr {$origin + int(ceil(($a - $origin) / double($site))) * $site}]
            set high [expr {$origin + int(floor(($b - $width - $origin) / double($site))) * $site}]
            if {$low > $high} {
                continue
            }
            set x [expr {$origin + round(($target_x - $width / 2.0 - $origin) / double($site)) * $site}]
            set x [expr {min(max($x, $low), $high)}]
            set distance [expr {abs($x + $width / 2.0 - $target_x) + $dy}]
            if {$distance <= $radius && ($best eq "" || $distance < [lindex $best 2])} {
                set best [list $index $x $distance]
            }
        }
        incr index
    }
    return $best
}

# Place a new instance at the nearest free place; returns the instance
proc place_spare {master_name name target_x target_y radius} {
    global block rows occupied
    set master [[ord::get_db] findMaster $master_name]
    set width  [$master getWidth]
    set place  [nearest_place $width $target_x $target_y $radius]
    if {$place eq ""} {
        error "4_spares: no free place for $name within [um $radius] um of ([um $target_x] [um $target_y]) um"
    }
    lassign $place index x distance
    set row  [lindex $rows $index]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $row orient]
    $inst setLocation $x [dict get $row y_low]
    $inst setPlacementStatus FIRM
    dict lappend occupied $index [list $x [expr {$x + $width}]]
    return $inst
}

# Why a grid point is not a legal place
proc obstacle_at {x y} {
    global block keep_out blocked_boxes rows
    lassign $keep_out x_low y_low x_high y_high
    if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
        return keep-out
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return "macro [$inst getName]"
            }
        }
    }
    foreach row $rows {
        if {$y >= [dict get $row y_low] && $y < [dict get $row y_high]} {
            foreach interval [dict get $row open] {
                if {$x >= [lindex $interval 0] && $x < [lindex $interval 1]} {
                    foreach interval [dict get $row free] {
                        if {$x >= [lindex $interval 0] && $x < [lindex $interval 1]} {
                            return ""
                        }
                    }
                    return "read data pin clearance"
                }
            }
            return halo
        }
    }
    return "no row"
}

# =============================================================================
# Groups
# =============================================================================

# Cells of one or more group kinds in placing order: largest first
proc group_cells {kinds} {
    set cells {}
    foreach kind $kinds {
        dict for {master count} [dict get $::spare_table $kind] {
            for {set index 1} {$index <= $count} {incr index} {
                lappend cells [list $master $index [[[ord::get_db] findMaster $master] getWidth]]
            }
        }
    }
    return [lsort -integer -decreasing -index 2 $cells]
}

# Builds one group or cluster around a point: cells, then their ties.
# Returns {instances tie_nets}.
proc build_group {prefix kinds target_x target_y clock_port} {
    global block spare_tie_fanout reset_pins scan_pins clock_pins
    global tie_high_master tie_high_pin tie_low_master tie_low_pin
    set radius [to_dbu $::spare_pitch_um]
    set insts {}
    foreach cell [group_cells $kinds] {
        lassign $cell master index
        set short [string range $master [string length sg13g2_] end]
        lappend insts [place_spare $master ${prefix}_${short}_$index $target_x $target_y $radius]
    }
    set clock_net [[$block findBTerm $clock_port] getNet]

    # Tie loads, then their tie cells beside them
    set loads [dict create low {} high {}]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set pin   [$mterm getName]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT" || $pin in $scan_pins} {
                continue
            }
            if {$pin in $clock_pins} {
                $iterm connect $clock_net
                continue
            }
            set box [$inst getBBox]
            dict lappend loads [expr {$pin in $reset_pins ? "high" : "low"}] \
                [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $iterm]
        }
    }
    set tie_nets {}
    foreach {level master pin word} [list low $tie_low_master $tie_low_pin lo high $tie_high_master $tie_high_pin hi] {
        # Loads split evenly over the fewest tie cells that hold them
        set members [lsort -real -index 1 [lsort -real -index 0 [dict get $loads $level]]]
        set ties [expr {([llength $members] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
        set count 0
        for {set tie_index 0} {$tie_index < $ties} {incr tie_index} {
            set first [expr {$tie_index * [llength $members] / $ties}]
            set last  [expr {($tie_index + 1) * [llength $members] / $ties - 1}]
            set chunk [lrange $members $first $last]
            set x [expr {round([tcl::mathop::+ {*}[lmap m $chunk {lindex $m 0}]] / double([llength $chunk]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap m $chunk {lindex $m 1}]] / double([llength $chunk]))}]
            incr count
            set short [string range $master [string length sg13g2_] end]
            set tie [place_spare $master ${prefix}_${short}_$count $x $y $radius]
            lappend insts $tie
            set net [odb::dbNet_create $block ${prefix}_tie_${word}_$count]
            [$tie findITerm $pin] connect $net
            foreach member $chunk {
                [lindex $member 2] connect $net
            }
            lappend tie_nets $net
        }
    }
    return [list $insts $tie_nets]
}

# Box of a set of instances, dbu
proc box_of_insts {insts} {
    set boxes [lmap inst $insts {$inst getBBox}]
    return [list [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]] [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]] \
                 [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]] [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]]]
}

set spare_insts {}
set spare_nets  {}
# Group records: name kind target place-box note
set group_log {}
proc record_group {name kind target_x target_y result note} {
    lassign $result insts nets
    lappend ::spare_insts {*}$insts
    lappend ::spare_nets  {*}$nets
    lappend ::group_log [list $name $kind $target_x $target_y [box_of_insts $insts] [llength $insts] $note]
}

# General groups on the grid
# Grid centred on the core, with one more column and line than the core
# holds whole pitches, so that every edge lies within half a pitch of the
# grid: no point is then more than a pitch from a grid point, Manhattan.
# A point on an obstacle moves to the nearest legal place of the group's
# largest cell within half a pitch on each axis; a point in the half-band
# channel is left to the channel groups.
set core    [$block getCoreArea]
set pitch   [to_dbu $spare_pitch_um]
set half    [expr {$pitch / 2}]
set largest [lindex [group_cells {group flop}] 0]
set columns [expr {int(ceil([$core dx] / double($pitch)))}]
set lines   [expr {int(ceil([$core dy] / double($pitch)))}]
set grid_x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set grid_y0 [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]
set grid_log {}
set grid_groups {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set index  [expr {$line * $columns + $column}]
        set name   [format "${spare_prefix}g%02d" $index]
        set x      [expr {$grid_x0 + $column * $pitch}]
        set y      [expr {$grid_y0 + $line * $pitch}]
        set reason [obstacle_at $x $y]
        set target [list $x $y]
        set note   "on the grid"
        if {$reason ne ""} {
            set place [nearest_place [lindex $largest 2] $x $y $pitch]
            if {$place ne ""} {
                lassign $place row_index place_x
                set row [lindex $rows $row_index]
                set target [list [expr {$place_x + [lindex $largest 2] / 2}] \
                    [expr {([dict get $row y_low] + [dict get $row y_high]) / 2}]]
            }
            if {$place eq "" || abs([lindex $target 0] - $x) > $half || abs([lindex $target 1] - $y) > $half} {
                lappend grid_log [format "%-12s (%8.2f %8.2f) um  %s: dropped, no legal place within %.0f um" \
                    $name [um $x] [um $y] $reason [um $half]]
                continue
            }
            set note [format "moved %.2f um" \
                [um [expr {abs([lindex $target 0] - $x) + abs([lindex $target 1] - $y)}]]]
        }
        if {[in_channel {*}$target]} {
            lappend grid_log [format "%-12s (%8.2f %8.2f) um  in the half-band channel: dropped, the channel groups serve it" \
                $name [um $x] [um $y]]
            continue
        }
        if {$reason ne ""} {
            lappend grid_log [format "%-12s (%8.2f %8.2f) um  %s: %s" $name [um $x] [um $y] $reason $note]
        }
        lappend grid_groups [list $name $target $note [expr {($line + $column) % 2 == 0}]]
    }
}

# Spare flops of the grid
# Grid groups of even line and column sum, a checkerboard, hold a flop,
# which puts one flop within a pitch of every point inside the grid. Where
# macros and the keep-out took grid points, the group that reaches most of
# the row points left without a flop gets one too, until every row point
# outside the channel has one within reach; the channel groups all hold a
# flop.
set sample_step [to_dbu 20.0]
set reach [to_dbu $spare_reach_um]
set flop_points {}
foreach row $rows {
    set centre_y [expr {([dict get $row y_low] + [dict get $row y_high]) / 2}]
    foreach interval [dict get $row open] {
        lassign $interval a b
        for {set x $a} {$x <= $b} {incr x $sample_step} {
            if {![in_channel $x $centre_y]} {
                lappend flop_points [list $x $centre_y]
            }
        }
    }
}
proc points_reached {points target} {
    lassign $target target_x target_y
    set reached {}
    set index 0
    foreach point $points {
        if {abs([lindex $point 0] - $target_x) + abs([lindex $point 1] - $target_y) <= $::reach} {
            lappend reached $index
        }
        incr index
    }
    return $reached
}
set uncovered [dict create]
for {set index 0} {$index < [llength $flop_points]} {incr index} {
    dict set uncovered $index 1
}
set flop_groups [dict create]
foreach entry $grid_groups {
    lassign $entry name target note checkerboard
    if {$checkerboard} {
        dict set flop_groups $name checkerboard
        foreach index [points_reached $flop_points $target] {
            dict unset uncovered $index
        }
    }
}
while {[dict size $uncovered] > 0} {
    set pick ""
    set gain 0
    foreach entry $grid_groups {
        lassign $entry name target
        if {[dict exists $flop_groups $name]} {
            continue
        }
        set count [llength [lmap index [points_reached $flop_points $target] {
            expr {[dict exists $uncovered $index] ? $index : [continue]}}]]
        if {$count > $gain} {
            set pick  $entry
            set gain  $count
        }
    }
    if {$pick eq ""} {
        break
    }
    lassign $pick name target
    dict set flop_groups $name "reaches $gain row points without a flop"
    foreach index [points_reached $flop_points $target] {
        dict unset uncovered $index
    }
}
set flop_uncovered [dict size $uncovered]

foreach entry $grid_groups {
    lassign $entry name target note
    set kinds [expr {[dict exists $flop_groups $name] ? "group flop" : "group"}]
    record_group $name group {*}$target [build_group $name $kinds {*}$target $group_clock] $note
}

# =============================================================================
# Channel groups
# =============================================================================

# Sample points of the channel's rows every sample step, on free sites
set sample_step [to_dbu 20.0]
set channel_samples {}
foreach row $rows {
    set centre_y [expr {([dict get $row y_low] + [dict get $row y_high]) / 2}]
    if {$centre_y <= $channel_y_low || $centre_y >= $channel_y_high} {
        continue
    }
    foreach interval [dict get $row open] {
        lassign $interval a b
        set a [expr {max($a, $channel_x_low)}]
        set b [expr {min($b, $channel_x_high)}]
        for {set x $a} {$x <= $b} {incr x $sample_step} {
            lappend channel_samples [list $x $centre_y]
        }
        if {$b > $a} {
            lappend channel_samples [list $b $centre_y]
        }
    }
}

# Candidate places: both ends of each free window of the channel's centre
# row, since the read data pins leave the channel free only in windows. A
# group's cells fill its window from the end inward, so the end is the
# group's nearest point to the rows beyond it. A window must hold twice a
# group's cell width over the channel's rows: the pins' clearance leaves
# the rows above and below the centre shorter, and two groups may share it.
set window_capacity_factor 2.0
set group_width 0
foreach cell [group_cells {group flop}] {
    incr group_width [lindex $cell 2]
}
set channel_centre [expr {($channel_y_low + $channel_y_high) / 2}]
set candidates {}
set window_log {}
foreach row $rows {
    if {$channel_centre < [dict get $row y_low] || $channel_centre >= [dict get $row y_high]} {
        continue
    }
    foreach interval [dict get $row free] {
        lassign $interval a b
        set a [expr {max($a, $channel_x_low)}]
        set b [expr {min($b, $channel_x_high)}]
        if {$b <= $a} {
            continue
        }
        set capacity 0
        foreach other $rows {
            if {[dict get $other y_low] < $channel_y_low || [dict get $other y_high] > $channel_y_high} {
                continue
            }
            foreach free [dict get $other free] {
                incr capacity [expr {max(0, min($b, [lindex $free 1]) - max($a, [lindex $free 0]))}]
            }
        }
        set fits [expr {$capacity >= $window_capacity_factor * $group_width}]
        lappend window_log [format "%8.2f to %8.2f um, %7.1f um of free rows: %s" [um $a] [um $b] [um $capacity] \
            [expr {$fits ? "candidate" : "too small"}]]
        if {$fits} {
            lappend candidates [list $a $channel_centre] [list $b $channel_centre]
        }
    }
}
if {[llength $candidates] == 0} {
    error "4_spares: the half-band channel has no place clear of the read data pins"
}
proc covered_by {candidate} {
    lassign $candidate x y
    set reach [to_dbu $::spare_reach_um]
    set covered {}
    set index 0
    foreach sample $::channel_samples {
        if {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y) <= $reach} {
            lappend covered $index
        }
        incr index
    }
    return $covered
}

# First the candidate nearest the MAC, then the candidate that covers most
# of the uncovered samples, until every sample is covered; at least two.
set minimum_channel_groups 2
set uncovered [dict create]
for {set index 0} {$index < [llength $channel_samples]} {incr index} {
    dict set uncovered $index 1
}
set nearest_mac [lindex [lsort -real -index 1 [lmap candidate $candidates {
    list $candidate [expr {abs([lindex $candidate 0] - $mac_x) + abs([lindex $candidate 1] - $mac_y)}]}]] 0 0]
set chosen [list $nearest_mac]
foreach index [covered_by $nearest_mac] {
    dict unset uncovered $index
}
while {1} {
    set pick ""
    set gain -1
    foreach candidate $candidates {
        if {$candidate in $chosen} {
            continue
        }
        set count 0
        foreach index [covered_by $candidate] {
            incr count [dict exists $uncovered $index]
        }
        if {$count > $gain} {
            set pick $candidate
            set gain $count
        }
    }
    if {$pick eq "" || ($gain == 0 && [llength $chosen] >= $minimum_channel_groups)} {
        break
    }
    lappend chosen $pick
    foreach index [covered_by $pick] {
        dict unset uncovered $index
    }
}
set channel_uncovered [dict size $uncovered]

# Channel groups west to east
set channel_index 0
foreach candidate [lsort -integer -index 0 $chosen] {
    incr channel_index
    set name ${spare_prefix}ch$channel_index
    set note [expr {$candidate eq $nearest_mac ? "nearest the half-band MAC" : "channel coverage"}]
    record_group $name group {*}$candidate [build_group $name {group flop} {*}$candidate $group_clock] $note
}

# =============================================================================
# Clusters
# =============================================================================

foreach {kind patterns clock_port} $cluster_sites {
    lassign [dict get $site_centroids $kind] x y count
    set name ${spare_prefix}$kind
    record_group $name $kind $x $y [build_group $name $kind $x $y $clock_port] \
        "centroid of $count cells, clock $clock_port"
}

# =============================================================================
# Clock regions of the general groups
# =============================================================================

# Spare flops take the clock of their region: a grid group whose box
# centre lies within the reach of the configuration cluster's box centre,
# Manhattan, is beside jp_axil and jp_cfg_regs and gets clk_cfg; every
# other group keeps clk_core. Channel groups serve the half-band, a
# clk_core unit, wherever they lie. scripts/check_floorplan.tcl applies the same
# rule to the placed boxes.
set cfg_region_port clk_cfg
proc box_centre {box} {
    lassign $box x_low y_low x_high y_high
    return [list [expr {($x_low + $x_high) / 2.0}] [expr {($y_low + $y_high) / 2.0}]]
}
set cfg_centre ""
foreach record $group_log {
    lassign $record name kind target_x target_y box
    if {$kind eq "cfg"} {
        set cfg_centre [box_centre $box]
    }
}
if {$cfg_centre eq ""} {
    error "4_spares: no configuration cluster placed"
}
set cfg_region_net [[$block findBTerm $cfg_region_port] getNet]
set cfg_region_groups {}
foreach record $group_log {
    lassign $record name kind target_x target_y box
    lassign [box_centre $box] centre_x centre_y
    set distance [expr {abs($centre_x - [lindex $cfg_centre 0]) + abs($centre_y - [lindex $cfg_centre 1])}]
    if {$kind ne "group" || ![string match ${spare_prefix}g* $name] || [um $distance] > $spare_reach_um} {
        continue
    }
    foreach inst $spare_insts {
        if {[string match ${name}_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend cfg_region_groups $name
            foreach pin $clock_pins {
                set iterm [$inst findITerm $pin]
                $iterm disconnect
                $iterm connect $cfg_region_net
            }
        }
    }
}

# =============================================================================
# Supplies and protection
# =============================================================================

# Supplies first: global_connect skips a cell marked dont_touch.
# Spare flops stay fixed but not dont_touch: the scan stitch, the tree
# builder and repair must connect and buffer their SCD, SCE and CLK pins,
# and OpenROAD refuses that on a dont_touch cell (ODB-0370 in the tree
# builder, RSZ-3006 in repair). scripts/check_spares.tcl holds their
# master and place in every later database instead.
global_connect
foreach inst $spare_insts {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            error "4_spares: [$inst getName] [[$iterm getMTerm] getName] is not on a supply net"
        }
    }
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}

set utilization_after [block_utilization $block]
write_db $::env(OUT)
set stage_seconds [expr {[clock seconds] - $stage_start}]

# =============================================================================
# Reports
# =============================================================================

set report [open $report_dir/4_spares.rpt w]
puts $report "Spare cells: groups and clusters, fixed, dont_touch"
puts $report ""
puts $report [format "%-34s %10.1f um" "grid pitch" $spare_pitch_um]
puts $report [format "%-34s %10.1f um" "reach (Manhattan)" $spare_reach_um]
puts $report [format "%-34s %10.1f um" "read data pin clearance" $spare_pin_clear_um]
puts $report [format "%-34s %10d of %d" "read data pins (history SRAMs)" [llength $data_pins] $data_pins_all]
puts $report [format "%-34s (%.2f %.2f) to (%.2f %.2f) um" "half-band channel" \
    {*}[lmap value $channel {um $value}]]
puts $report [format "%-34s %10d s at density %.2f" "quick placement" $quick_seconds $placement_density]
puts $report [format "%-34s %s" "groups with a flop on $cfg_region_port" [expr {[llength $cfg_region_groups] ? $cfg_region_groups : "none"}]]
puts $report [format "%-34s %d (%d on the checkerboard), %d row points beyond reach" "grid groups with a flop" \
    [dict size $flop_groups] [llength [lmap {name why} $flop_groups {expr {$why eq "checkerboard" ? $name : [continue]}}]] $flop_uncovered]
dict for {name why} $flop_groups {
    if {$why ne "checkerboard"} {
        puts $report "  $name: $why"
    }
}
puts $report [format "%-34s %10d s" "stage run time" $stage_seconds]
puts $report ""
puts $report "Quick placement centroids"
dict for {kind entry} $site_centroids {
    lassign $entry x y count
    puts $report [format "  %-10s (%8.2f %8.2f) um  %d cells" $kind [um $x] [um $y] $count]
}
puts $report [format "  %-10s (%8.2f %8.2f) um  %d cells" mac [um $mac_x] [um $mac_y] $mac_count]
puts $report ""
puts $report "Grid points moved or dropped"
foreach line $grid_log {
    puts $report "  $line"
}
puts $report ""
puts $report "Channel windows on the centre row (group cell width [format %.1f [um $group_width]] um)"
foreach line $window_log {
    puts $report "  $line"
}
puts $report ""
puts $report [format "Channel groups: %d, channel samples %d, beyond %.0f um of a channel group %d" \
    [llength $chosen] [llength $channel_samples] $spare_reach_um $channel_uncovered]
puts $report ""
puts $report [format "%-14s %-7s %-19s %-39s %5s  %s" group kind "target (um)" "box (um)" cells note]
foreach entry $group_log {
    lassign $entry name kind x y box count note
    puts $report [format "%-14s %-7s %8.2f %8.2f   %8.2f %8.2f %8.2f %8.2f  %5d  %s" \
        $name $kind [um $x] [um $y] {*}[lmap value $box {um $value}] $count $note]
}
puts $report ""
puts $report "Cells by master"
set by_master [dict create]
set area 0.0
foreach inst $spare_insts {
    set master [$inst getMaster]
    dict incr by_master [$master getName]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
foreach master [lsort [dict keys $by_master]] {
    puts $report [format "  %-24s %6d" $master [dict get $by_master $master]]
}
puts $report [format "  %-24s %6d" total [llength $spare_insts]]
puts $report [format "%-34s %10.1f um2" "cell area added" $area]
puts $report [format "%-34s %10.2f %%" "utilization before (plan)" [expr {100 * [dict get $utilization_before utilization]}]]
puts $report [format "%-34s %10.2f %%" "utilization after (plan)" [expr {100 * [dict get $utilization_after utilization]}]]
puts $report ""
puts $report "Tie nets and loads"
set most 0
foreach net $spare_nets {
    set loads [expr {[llength [$net getITerms]] - 1}]
    set most [expr {max($most, $loads)}]
    puts $report [format "  %-28s %3d" [$net getName] $loads]
}
puts $report [format "%-34s %10d (limit %d)" "tie nets, most loads" [llength $spare_nets] $spare_tie_fanout]
puts $report [format "%-34s %10d" "" $most]
close $report

# Manifest: one line per spare, one per tied or clocked input
set manifest [open $report_dir/4_spares.txt w]
puts $manifest "# Spare cells of $::env(OUT)"
puts $manifest "# cell NAME MASTER X Y ORIENT   (lower-left corner, um)"
puts $manifest "# pin NAME PIN TIE_NET           (tied input)"
puts $manifest "# clock NAME PIN PORT            (clock input, by its root port)"
puts $manifest "# SCD and SCE of the spare flops are the scan stitch's and not listed."
foreach inst $spare_insts {
    lassign [$inst getLocation] x y
    puts $manifest [format "cell %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [um $x] [um $y] [$inst getOrient]]
}
foreach inst $spare_insts {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getName] in $scan_pins} {
            continue
        }
        set net [$iterm getNet]
        if {[$mterm getName] in $clock_pins} {
            puts $manifest "clock [$inst getName] [$mterm getName] [[lindex [$net getBTerms] 0] getName]"
        } else {
            puts $manifest "pin [$inst getName] [$mterm getName] [$net getName]"
        }
    }
}
close $manifest
puts "4_spares: [llength $spare_insts] spare cells in [llength $group_log] groups and clusters, [llength $spare_nets] tie nets"
