# =============================================================================
# check_floorplan.tcl -- placed design against floorplan, scan and spare targets
# =============================================================================
#
# IN=build/jargeau_pwm/5_place.odb openroad -exit scripts/check_floorplan.tcl
# Prints one line per check and exits with 1 if any fails.

if {![info exists ::env(IN)] || ![file exists $::env(IN)]} {
    puts "check_floorplan: set IN to a placed database"
    exit 1
}
read_db $::env(IN)
source scripts/utilization.tcl
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

# The specification's targets
set spec_utilization      0.52
set spec_utilization_low  0.515
set spec_utilization_high 0.58
set spec_aspect           1.3
set spec_die_area         2072000.0
set spec_keep_out         300.0
set spec_channel          100.0
set spec_keep_out_clear   40.0
set spec_top_layer        Metal5
set spec_pin_layers       {Metal2 Metal3 Metal4 Metal5}

# A routed database is checked as the final block
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
}

set failures 0
proc check {name passed detail} {
    puts [format "%-4s %-34s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}
proc microns {value} {
    return [expr {$value / double($::dbu)}]
}
proc near {a b {tolerance 0.01}} {
    return [expr {abs($a - $b) <= $tolerance}]
}

# =============================================================================
# Flow settings
# =============================================================================

# Figures of the floorplan script
proc setting {name} {
    set handle [open flow/2_floorplan.tcl]
    set text [read $handle]
    close $handle
    if {![regexp -line "^set\\s+$name\\s+(\\S+)" $text -> value]} {
        return ""
    }
    return $value
}
set flow_width    [setting core_width]
set flow_height   [setting core_height]
set flow_keep_out [setting keep_out_size]
if {[string is double -strict $flow_width] && [string is double -strict $flow_height]} {
    set flow_area [expr {$flow_width * $flow_height}]
    check "flow outline" [expr {$flow_area <= $spec_die_area && [near [expr {$flow_width / $flow_height}] $spec_aspect 0.01]}] \
        [format "2_floorplan.tcl: %s x %s um, %.0f um2 (at most %.0f), %.3f:1" \
            $flow_width $flow_height $flow_area $spec_die_area [expr {$flow_width / $flow_height}]]
} else {
    check "flow outline" 0 "2_floorplan.tcl gives no fixed core_width and core_height"
}
check "flow keep-out size" [expr {$flow_keep_out ne "" && $flow_keep_out >= $spec_keep_out}] \
    "2_floorplan.tcl: $flow_keep_out um, target $spec_keep_out um"

# Routing layers named by the flow scripts
# A layer written as a variable is looked up in the script's own set
# commands, then in flow/settings.tcl.
source flow/settings.tcl
proc resolve_layer {word text} {
    for {set depth 0} {$depth < 8 && [regexp {^\$\{?(\w+)\}?$} $word -> name]} {incr depth} {
        if {[regexp -line "^\\s*set\\s+$name\\s+(\\S+)" $text -> value]} {
            set word $value
        } elseif {[info exists ::$name]} {
            set word [set ::$name]
        } else {
            break
        }
    }
    return $word
}
set layer_names [lmap layer [$tech getLayers] {$layer getName}]
set top_level   [lsearch $layer_names $spec_top_layer]
set too_high {}
foreach file [glob -nocomplain flow/*.tcl] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set uppers {}
    foreach {-> upper} [regexp -all -inline {\-(?:signal|clock)\s+\S+?-(\$?\{?\w+\}?)} $text] {
        lappend uppers $upper
    }
    foreach {-> upper} [regexp -all -inline {\-top_routing_layer\s+(\$?\{?\w+\}?)} $text] {
        lappend uppers $upper
    }
    foreach upper $uppers {
        set layer [resolve_layer $upper $text]
        if {[lsearch $layer_names $layer] < 0 || [lsearch $layer_names $layer] > $top_level} {
            lappend too_high "[file tail $file]: $upper = $layer"
        }
    }
}
check "flow routing layers" [expr {[llength $too_high] == 0}] \
    [expr {[llength $too_high] ? "above $spec_top_layer: $too_high" : "signals up to $spec_top_layer"}]

# =============================================================================
# Outline and utilization
# =============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set core_x_high [microns [$core xMax]]
set core_y_high [microns [$core yMax]]
set core_x_low  [microns [$core xMin]]
set core_y_low  [microns [$core yMin]]
check "aspect ratio" [near [expr {$die_width / $die_height}] $spec_aspect 0.01] \
    [format "%.2f x %.2f um, %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
check "die area" [expr {$die_width * $die_height <= $spec_die_area}] \
    [format "%.0f um2, at most %.0f um2" [expr {$die_width * $die_height}] $spec_die_area]

# The 52% target is the starting utilization, at global placement. On a
# routed database the figure includes the tree and repair cells, so only
# the fixed outline above is held to the target there, and the figure is
# printed.
if {[catch {block_utilization $block} figures]} {
    check "utilization" 0 $figures
} elseif {$routed_nets > 0} {
    check "utilization" 1 [format "%.2f %% on the routed block (the %.0f %% start is checked at placement)" \
        [expr {100 * [dict get $figures utilization]}] [expr {100 * $spec_utilization}]]
} else {
    set utilization [dict get $figures utilization]
    check "utilization" [expr {$utilization >= $spec_utilization_low && $utilization <= $spec_utilization_high}] \
        [format "%.2f %% (sized for %.0f %%, repair may add up to %.0f points)" \
            [expr {100 * $utilization}] [expr {100 * $spec_utilization}] \
            [expr {100 * ($spec_utilization_high - $spec_utilization)}]]
}

# =============================================================================
# Keep-out
# =============================================================================

# Routing blockage on every routing and cut layer
set keep_out {}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer eq "TopMetal2"} {
        lappend keep_out [list [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]]
    }
}
if {[llength $keep_out] != 1} {
    check "keep-out" 0 "expected one TopMetal2 blockage, found [llength $keep_out]"
    set keep_out [list $core_x_high $core_y_high $core_x_high $core_y_high]
} else {
    set keep_out [lindex $keep_out 0]
}
lassign $keep_out keep_x_low keep_y_low keep_x_high keep_y_high
check "keep-out size and corner" [expr {
    $keep_x_high - $keep_x_low >= $spec_keep_out - 0.01
    && $keep_y_high - $keep_y_low >= $spec_keep_out - 0.01
    && [near $keep_x_high $core_x_high] && [near $keep_y_high $core_y_high]}] \
    [format "(%.2f %.2f) to (%.2f %.2f) um" {*}$keep_out]

proc covers {outer inner} {
    lassign $outer a_x_low a_y_low a_x_high a_y_high
    lassign $inner b_x_low b_y_low b_x_high b_y_high
    return [expr {$a_x_low <= $b_x_low + 0.001 && $a_y_low <= $b_y_low + 0.001
                  && $a_x_high >= $b_x_high - 0.001 && $a_y_high >= $b_y_high - 0.001}]
}
proc overlaps {first second} {
    lassign $first a_x_low a_y_low a_x_high a_y_high
    lassign $second b_x_low b_y_low b_x_high b_y_high
    return [expr {$a_x_low < $b_x_high - 0.001 && $b_x_low < $a_x_high - 0.001
                  && $a_y_low < $b_y_high - 0.001 && $b_y_low < $a_y_high - 0.001}]
}
proc box_of {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set unblocked {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT} || [$layer getName] eq "Cont"} {
        continue
    }
    set found 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [covers [box_of $box] $keep_out]} {
            set found 1
        }
    }
    if {!$found} {
        lappend unblocked [$layer getName]
    }
}
check "keep-out routing blockage" [expr {[llength $unblocked] == 0}] \
    [expr {[llength $unblocked] ? "open on $unblocked" : "every routing and cut layer"}]

# Placement blockage, and nothing placed, no row and no grid inside
set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [box_of [$blockage getBBox]] $keep_out]} {
        set placement_blocked 1
    }
}
check "keep-out placement blockage" $placement_blocked "hard blockage over the keep-out"

set intruders {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [box_of [$inst getBBox]] $keep_out]} {
        lappend intruders [$inst getName]
    }
}
foreach row [$block getRows] {
    if {[overlaps [box_of [$row getBBox]] $keep_out]} {
        lappend intruders "row [$row getName]"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[overlaps [box_of $wire] $keep_out]} {
                lappend intruders "[$net getName] grid"
                break
            }
        }
    }
}
check "keep-out empty" [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] intruders: [lrange $intruders 0 4]" : "no cell, row or grid shape"}]

# =============================================================================
# SRAMs
# =============================================================================

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
check "SRAM count" [expr {[llength $srams] == 8}] "[llength $srams] SRAMs"

# Orientation and edges
# No SRAM is rotated: mirroring about the x axis keeps the Metal4 supply
# bars upright. An SRAM on the south edge faces north, one on the north
# edge faces south (pins on the bottom edge in R0).
set flush_tolerance 0.01
set history_boxes {}
foreach inst $srams {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    lassign [box_of [$inst getBBox]] x_low y_low x_high y_high
    check "orientation $name" [expr {$orient in {R0 MX}}] $orient
    check "status $name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
    if {[near $y_low $core_y_low $flush_tolerance]} {
        check "faces north $name" [expr {$orient eq "MX"}] "south edge, $orient"
    }
    if {[near $y_high $core_y_high $flush_tolerance]} {
        check "faces south $name" [expr {$orient eq "R0"}] "north edge, $orient"
    }
    if {[string match *u_halfband*hist* $name]} {
        lappend history_boxes [list $x_low $y_low $x_high $y_high $orient]
    } elseif {[string match *u_halfband*coef* $name]} {
        check "coefficient SRAM place" [expr {[near $x_high $core_x_high $flush_tolerance]
            && $y_high <= $keep_y_low && $orient in {R0 MX}}] \
            [format "(%.2f %.2f) %s, east edge below the keep-out" $x_low $y_low $orient]
    } elseif {[string match *u_correct* $name]} {
        # Side by side at the east end: each within two widths and the
        # spacing gap between them of the east edge
        set width [expr {$x_high - $x_low}]
        set pair_gap_max 10.0
        check "dead-time SRAM place $name" [expr {[near $y_low $core_y_low $flush_tolerance]
            && $x_low >= $core_x_high - 2 * $width - $pair_gap_max - $flush_tolerance}] \
            [format "(%.2f %.2f), south edge, east end" $x_low $y_low]
    } elseif {[string match *u_rail_fir* $name]} {
        check "rail SRAM place" [expr {[near $y_low $core_y_low $flush_tolerance]
            && [near $x_low $core_x_low $flush_tolerance]}] [format "(%.2f %.2f), south-west corner" $x_low $y_low]
    } else {
        check "SRAM role $name" 0 "no place in the floorplan"
    }
}

# Half-band rows face to face across the channel, clear of the keep-out
set top_row {}
set bottom_row {}
foreach box $history_boxes {
    lassign $box x_low y_low x_high y_high orient
    if {[near $y_high $core_y_high $flush_tolerance] && $orient eq "R0"} {
        lappend top_row $box
    } elseif {$orient eq "MX"} {
        lappend bottom_row $box
    }
}
if {[llength $top_row] == 2 && [llength $bottom_row] == 2} {
    set channel [expr {[lindex $top_row 0 1] - [lindex $bottom_row 0 3]}]
    set row_east [tcl::mathfunc::max {*}[lmap box $history_boxes {lindex $box 2}]]
    check "history rows" 1 "two R0 on the north edge, two MX below"
    check "history channel" [near $channel $spec_channel 10.0] [format "%.2f um" $channel]
    check "history rows clear keep-out" [expr {$keep_x_low - $row_east >= $spec_keep_out_clear - 0.01}] \
        [format "%.2f um west of the keep-out" [expr {$keep_x_low - $row_east}]]
} else {
    check "history rows" 0 "[llength $top_row] on the north edge facing south, [llength $bottom_row] facing north"
}

# Every SRAM supply pin on a supply net
set open_supplies {}
foreach inst $srams {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check "SRAM supplies" [expr {[llength $open_supplies] == 0}] \
    [expr {[llength $open_supplies] ? "open: $open_supplies" : "VDD!, VDDARRAY! and VSS! connected"}]

# Every cell's supply pins on a supply net
set unsupplied {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            lappend unsupplied [$inst getName]
            break
        }
    }
}
check "cell supplies" [expr {[llength $unsupplied] == 0}] \
    [expr {[llength $unsupplied] ? "[llength $unsupplied] cells open: [lrange $unsupplied 0 3]" : "every cell on VDD and VSS"}]

# =============================================================================
# Pins
# =============================================================================

proc expand_pins {words} {
    set pins {}
    foreach word $words {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend pins "$bus\[$bit\]"
            }
        } else {
            lappend pins $word
        }
    }
    return $pins
}
set pin_edge  [dict create]
set pin_group [dict create]
set group_pins [dict create]
set handle [open constraints/pin_order.txt]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    foreach pin [expand_pins [lrange $words 2 end]] {
        dict set pin_edge $pin [lindex $words 0]
        dict set pin_group $pin [lindex $words 1]
        dict lappend group_pins [lindex $words 1] $pin
    }
}
close $handle

# Each pin on its edge and layer, clear of the SRAMs and the keep-out
set misplaced {}
set wrong_layer {}
set covered {}
set unlisted {}
set pin_along [dict create]
set sram_boxes [lmap inst $srams {box_of [$inst getBBox]}]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [string map {\\ ""} [$bterm getName]]
    if {![dict exists $pin_edge $name]} {
        lappend unlisted $name
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_of $box] x_low y_low x_high y_high
            set x [expr {($x_low + $x_high) / 2}]
            set y [expr {($y_low + $y_high) / 2}]
            set layer [[$box getTechLayer] getName]
            if {$layer ni $spec_pin_layers} {
                lappend wrong_layer "$name $layer"
            }
            switch [dict get $pin_edge $name] {
                north {set on_edge [near $y_high [microns [$die yMax]]]; set along $x}
                south {set on_edge [near $y_low [microns [$die yMin]]]; set along $x}
                west  {set on_edge [near $x_low [microns [$die xMin]]]; set along [expr {-$y}]}
                default {set on_edge 0; set along 0}
            }
            if {!$on_edge} {
                lappend misplaced "$name ([format %.1f $x] [format %.1f $y])"
            }
            dict set pin_along $name $along
            # A pin within 1 um of an SRAM's edge lies on a segment that it covers.
            foreach sram $sram_boxes {
                lassign $sram s_x_low s_y_low s_x_high s_y_high
                if {$x > $s_x_low - 1 && $x < $s_x_high + 1 && $y > $s_y_low - 1 && $y < $s_y_high + 1} {
                    lappend covered $name
                }
            }
            if {[overlaps [list [expr {$x - 1}] [expr {$y - 1}] [expr {$x + 1}] [expr {$y + 1}]] $keep_out]} {
                lappend covered $name
            }
        }
    }
}
check "pins listed" [expr {[llength $unlisted] == 0}] \
    [expr {[llength $unlisted] ? "not in pin_order.txt: [lrange $unlisted 0 5]" : "[dict size $pin_edge] pins"}]
check "pin edges" [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] off their edge: [lrange $misplaced 0 3]" : "north, west and south as listed, none east"}]
check "pin layers" [expr {[llength $wrong_layer] == 0}] \
    [expr {[llength $wrong_layer] ? "[lrange $wrong_layer 0 3]" : "Metal2 to Metal5"}]
check "pins clear of SRAMs" [expr {[llength $covered] == 0}] \
    [expr {[llength $covered] ? "[lrange $covered 0 3]" : "no pin on an SRAM's or the keep-out's edge"}]

# Order within each group
set out_of_order {}
dict for {group pins} $group_pins {
    set previous ""
    foreach pin $pins {
        if {![dict exists $pin_along $pin]} {
            continue
        }
        set along [dict get $pin_along $pin]
        if {$previous ne "" && $along <= $previous} {
            lappend out_of_order "$group: $pin"
        }
        set previous $along
    }
}
check "pin order" [expr {[llength $out_of_order] == 0}] \
    [expr {[llength $out_of_order] ? "[lrange $out_of_order 0 3]" : "as in pin_order.txt"}]

# Core clock between the SRAM rows and the keep-out
if {[dict exists $pin_along clk_core] && [info exists row_east]} {
    set x [dict get $pin_along clk_core]
    check "clk_core entry" [expr {$x > $row_east && $x < $keep_x_low}] \
        [format "x = %.2f um, gap %.2f to %.2f um" $x $row_east $keep_x_low]
}

# =============================================================================
# Grid and layers
# =============================================================================

set on_top_metal2 0
set top_metal1_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                incr on_top_metal2
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend top_metal1_pins "[$net getName] [[$box getTechLayer] getName]"
            }
        }
    }
}
check "nothing on TopMetal2" [expr {$on_top_metal2 == 0}] "$on_top_metal2 grid shapes"
set supply_pin_nets [lsort -unique [lmap entry $top_metal1_pins {
    expr {[lindex $entry 1] eq "TopMetal1" ? [lindex $entry 0] : [continue]}}]]
check "supply pins on TopMetal1" [expr {$supply_pin_nets eq {VDD VSS}}] "nets with TopMetal1 pins: $supply_pin_nets"

# Routed signal wires, read from a DEF of the database, since the wire
# shapes of a net are not reachable from Tcl
set high_wires 0
if {$routed_nets > 0} {
    set def_channel [file tempfile def_file check_floorplan.def]
    close $def_channel
    write_def $def_file
    set def_channel [open $def_file]
    set in_nets 0
    set high_layers [lrange $layer_names [expr {$top_level + 1}] end]
    while {[gets $def_channel line] >= 0} {
        if {[regexp {^NETS\s} $line]} {
            set in_nets 1
        } elseif {[regexp {^END NETS} $line]} {
            set in_nets 0
        } elseif {$in_nets} {
            foreach layer $high_layers {
                if {[regexp "\\m$layer\\M" $line]} {
                    incr high_wires
                }
            }
        }
    }
    close $def_channel
    file delete $def_file
}
check "signal wires" [expr {$high_wires == 0}] "$routed_nets routed nets, $high_wires wires above $spec_top_layer"

# =============================================================================
# Scan
# =============================================================================

# Every flop is a scan flop (the kit's sg13g2_sdf* cells).
set plain_flops {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} {
        lappend plain_flops [$inst getName]
    } elseif {[string match sg13g2_sdf* $master]} {
        incr scan_flops
    }
}
check "scan flops" [expr {[llength $plain_flops] == 0 && $scan_flops > 0}] \
    [expr {[llength $plain_flops] ? "[llength $plain_flops] plain flops: [lrange $plain_flops 0 3]" : "$scan_flops scan flops, no plain flop"}]

# Chains, once stitched: each from scan_in[i] to scan_out[i] in one clock domain
# Repair may have put buffers and hold delay cells on the chain nets and on
# scan_en, so each walk follows buffers, delay cells and inverters.
set spec_chains 8
proc clock_root {iterm} {
    # Follows the clock back through buffers, inverters and clock gates.
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {A CLK} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}
proc repeater_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        return [$inst findITerm X]
    }
    if {[string match sg13g2_inv_* $master]} {
        return [$inst findITerm Y]
    }
    return "NULL"
}
# Pins and ports that a net reaches through buffers and inverters, as
# {instance pin} pairs and port names, and the inversions on the way
proc fanout_through_repeaters {net} {
    set pins {}
    set ports {}
    set nets [list [list $net 0]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets entry]
        lassign $entry current inversions
        foreach bterm [$current getBTerms] {
            lappend ports [list [string map {\\ ""} [$bterm getName]] $inversions]
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [repeater_output $inst]
            if {$output eq "NULL" && [string match sg13g2_and2_* [[$inst getMaster] getName]]} {
                # A scan output gate passes the chain while scan_en is 1.
                set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
                if {[$other getNet] ne "NULL" && [dict exists $::scan_enable_nets [[$other getNet] getName]]} {
                    set output [$inst findITerm X]
                }
            }
            if {$output ne "NULL"} {
                if {[$output getNet] ne "NULL"} {
                    set inverted [string match sg13g2_inv_* [[$inst getMaster] getName]]
                    lappend nets [list [$output getNet] [expr {$inversions + $inverted}]]
                }
            } else {
                lappend pins [list $inst [[$iterm getMTerm] getName] $inversions]
            }
        }
    }
    return [list $pins $ports]
}

set scan_flop_insts {}
set scan_enable_nets [dict create]
set enabled 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    lappend scan_flop_insts $inst
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
        incr enabled
    }
}
if {$enabled == 0} {
    check "scan chains" 1 "not stitched yet: chains are not checked at this stage"
} else {
    # Scan enable: every scan flop's SCE on scan_en, without inversion
    set enable_port [$block findBTerm scan_en]
    set enable_pins [dict create]
    if {$enable_port ne "NULL"} {
        set nets [list [$enable_port getNet]]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            dict set ::scan_enable_nets [$net getName] 1
            foreach iterm [$net getITerms] {
                set output [repeater_output [$iterm getInst]]
                if {![$iterm isOutputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"
                    && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                    lappend nets [$output getNet]
                }
            }
        }
        foreach entry [lindex [fanout_through_repeaters [$enable_port getNet]] 0] {
            lassign $entry inst pin inversions
            if {$pin eq "SCE" && $inversions % 2 == 0} {
                dict set enable_pins [$inst getName] 1
            }
        }
    }
    set unenabled [lmap inst $scan_flop_insts {
        expr {[dict exists $enable_pins [$inst getName]] ? [continue] : [$inst getName]}}]
    check "scan enable" [expr {[llength $unenabled] == 0}] \
        [expr {[llength $unenabled] ? "[llength $unenabled] SCE pins off scan_en: [lrange $unenabled 0 2]" : "[llength $scan_flop_insts] SCE pins on scan_en"}]

    # Each chain: scan data from flop to flop, no inversion, one clock domain
    set in_chain [dict create]
    set chain_of_domain [dict create]
    set wrong_ends {}
    for {set chain 0} {$chain < $spec_chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set net  [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        set flops {}
        set domains {}
        set ended 0
        set fault ""
        while {$net ne "NULL" && [llength $flops] <= [llength $scan_flop_insts]} {
            lassign [fanout_through_repeaters $net] pins ports
            set next {}
            foreach entry $pins {
                lassign $entry inst pin inversions
                if {$pin eq "SCD"} {
                    lappend next [list $inst $inversions]
                }
            }
            foreach entry $ports {
                if {[lindex $entry 0] eq "scan_out\[$chain\]"} {
                    set ended 1
                    if {[lindex $entry 1] % 2} {
                        set fault "inverted at scan_out"
                    }
                }
            }
            if {$ended || [llength $next] != 1} {
                if {!$ended} {
                    set fault "[llength $next] scan data loads after [llength $flops] flops"
                }
                break
            }
            lassign [lindex $next 0] inst inversions
            if {$inversions % 2} {
                set fault "inverted before [$inst getName]"
            }
            if {[dict exists $in_chain [$inst getName]]} {
                set fault "[$inst getName] is already in a chain"
                break
            }
            dict set in_chain [$inst getName] $chain
            lappend flops $inst
            lappend domains [clock_root [$inst findITerm CLK]]
            set net [[$inst findITerm Q] getNet]
        }
        set domains [lsort -unique $domains]
        if {[llength $domains] == 1} {
            dict lappend chain_of_domain [lindex $domains 0] [llength $flops]
        }
        check "scan chain $chain" [expr {$ended && $fault eq "" && [llength $flops] > 0 && [llength $domains] == 1}] \
            "[llength $flops] flops, clocks {$domains}[expr {$fault eq "" ? "" : ", $fault"}]"

        # Synchronizer first stages: followed by their own second stage
        # (jp_sync2: meta then sync_out; jp_reset_sync: meta_n then sync_n)
        for {set index 0} {$index < [llength $flops]} {incr index} {
            set name [[lindex $flops $index] getName]
            if {![regexp {^(.*)\.meta(_n)?\$} $name -> prefix suffix]} {
                continue
            }
            set second [expr {$suffix eq "_n" ? "sync_n" : "sync_out"}]
            set after [expr {$index + 1 < [llength $flops] ? [[lindex $flops $index+1] getName] : "scan_out\[$chain\]"}]
            if {![string match "$prefix.$second\$*" $after]} {
                lappend wrong_ends "$name -> $after"
            }
        }
    }

    # Every scan flop in one chain
    set unchained [expr {[llength $scan_flop_insts] - [dict size $in_chain]}]
    check "scan flops in chains" [expr {$unchained == 0}] \
        "[dict size $in_chain] of [llength $scan_flop_insts] scan flops in chains"
    check "synchronizers in chains" [expr {[llength $wrong_ends] == 0}] \
        [expr {[llength $wrong_ends] ? "first stage not followed by its second: [lrange $wrong_ends 0 2]" : "each first stage followed by its own second stage"}]

    # Chains of one domain balanced within one flop
    set unbalanced {}
    dict for {domain lengths} $chain_of_domain {
        set lengths [lsort -integer $lengths]
        if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
            lappend unbalanced "$domain {$lengths}"
        }
    }
    check "scan chain balance" [expr {[llength $unbalanced] == 0}] \
        [expr {[llength $unbalanced] ? "unequal: $unbalanced" : "each domain's chains within one flop"}]
}

# =============================================================================
# Spare cells
# =============================================================================

# The spares stage's table and figures
# A braced value may run over several lines, so each set command is read
# whole. The table is master and count pairs by group kind.
proc stage_setting {file name} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -indices -line "^set\\s+$name\\s" $text match]} {
        return ""
    }
    set command ""
    foreach line [split [string range $text [lindex $match 0] end] "\n"] {
        append command $line "\n"
        if {[info complete $command]} {
            break
        }
    }
    if {[catch {lindex $command 2} value]} {
        return ""
    }
    return $value
}
set spares_script  flow/4_spares.tcl
set spare_table    [stage_setting $spares_script spare_table]
set spare_reach_um [stage_setting $spares_script spare_reach_um]
set spare_sample_um 20.0
set spare_kinds    {group flop farrow cfg}
set table_ok [expr {[string is double -strict $spare_reach_um] && ![catch {dict size $spare_table}]}]
foreach kind $spare_kinds {
    if {$table_ok && (![dict exists $spare_table $kind] || [catch {dict size [dict get $spare_table $kind]}])} {
        set table_ok 0
    }
}
check "spare table" $table_ok [expr {$table_ok ? "4_spares.tcl: kinds [dict keys $spare_table], reach $spare_reach_um um" \
    : "4_spares.tcl gives no spare_table of $spare_kinds or no spare_reach_um"}]

# Spares by group: spare_<group>_<cell>_<index>, ties aside
# Grid groups are g00 to g99, channel groups ch1 and on, the clusters farrow
# and cfg.
set spare_groups [dict create]
set spare_insts {}
set spare_unnamed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    lappend spare_insts $inst
    if {![regexp {^spare_(g\d+|ch\d+|farrow|cfg)_} $name -> group]} {
        lappend spare_unnamed $name
        continue
    }
    dict lappend spare_groups $group $inst
}
proc group_kind {group} {
    return [expr {[regexp {^(g|ch)\d+$} $group] ? "group" : $group}]
}
proc group_box {insts} {
    set boxes [lmap inst $insts {box_of [$inst getBBox]}]
    return [list [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]] [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] \
                 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]] [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]]
}

# Count and mix of each group and cluster against the table
set mix_faults {}
set general_groups 0
dict for {group insts} $spare_groups {
    set kind [group_kind $group]
    if {$kind eq "group"} {
        incr general_groups
    }
    set counts [dict create]
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $master]} {
            dict incr counts $master
        }
    }
    # A general group holds the gates' mix, with or without the spare flop
    if {$table_ok} {
        set allowed [list [lsort -stride 2 [dict get $spare_table $kind]]]
        if {$kind eq "group"} {
            lappend allowed [lsort -stride 2 [dict merge [dict get $spare_table group] [dict get $spare_table flop]]]
        }
        if {[lsort -stride 2 $counts] ni $allowed} {
            lappend mix_faults "$group {$counts}"
        }
    }
}
foreach kind {farrow cfg} {
    check "spare cluster $kind" [expr {[dict exists $spare_groups $kind] && $table_ok
                                       && [lsearch -glob $mix_faults "$kind *"] < 0}] \
        [expr {[dict exists $spare_groups $kind] ? "[llength [dict get $spare_groups $kind]] cells, ties included" : "not found"}]
}
set group_faults [lsearch -all -inline -not -glob [lsearch -all -inline -not -glob $mix_faults "farrow *"] "cfg *"]
check "spare groups" [expr {$general_groups > 0 && [llength $group_faults] == 0 && [llength $spare_unnamed] == 0}] \
    [expr {[llength $group_faults] ? "mix off the table: [lrange $group_faults 0 2]" \
         : [llength $spare_unnamed] ? "[llength $spare_unnamed] spares of no group: [lrange $spare_unnamed 0 2]" \
         : "$general_groups groups of the general mix"}]

# No spare in the keep-out or a halo
set hard_boxes [list $keep_out]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend hard_boxes [box_of [$blockage getBBox]]
    }
}
set blocked_spares {}
foreach inst $spare_insts {
    foreach box $hard_boxes {
        if {[overlaps [box_of [$inst getBBox]] $box]} {
            lappend blocked_spares [$inst getName]
            break
        }
    }
}
check "spares clear of blockages" [expr {[llength $spare_insts] > 0 && [llength $blocked_spares] == 0}] \
    [expr {[llength $blocked_spares] ? "[llength $blocked_spares] in the keep-out or a halo: [lrange $blocked_spares 0 3]" \
         : "[llength $spare_insts] spares, none in the keep-out or a halo"}]

# Half-band channel: between the history SRAM rows, across their halos
set channel_box {}
set history_srams [lmap inst $srams {expr {[string match u_halfband.u_history.* [$inst getName]] ? $inst : [continue]}}]
if {[llength $history_srams] == 4} {
    set y_low  [tcl::mathfunc::max {*}[lmap inst $history_srams {expr {[$inst getOrient] eq "MX" ? [lindex [box_of [$inst getBBox]] 3] : [continue]}}]]
    set y_high [tcl::mathfunc::min {*}[lmap inst $history_srams {expr {[$inst getOrient] eq "R0" ? [lindex [box_of [$inst getBBox]] 1] : [continue]}}]]
    set x_low  ""
    set x_high ""
    foreach inst $history_srams {
        set sram [box_of [$inst getBBox]]
        foreach box [lrange $hard_boxes 1 end] {
            if {[covers $box $sram] && $box ne $sram} {
                set x_low  [expr {$x_low eq "" ? [lindex $box 0] : min($x_low, [lindex $box 0])}]
                set x_high [expr {$x_high eq "" ? [lindex $box 2] : max($x_high, [lindex $box 2])}]
            }
        }
    }
    if {$x_low ne ""} {
        set channel_box [list $x_low $y_low $x_high $y_high]
    }
}

# Reach: sample points along every row segment clear of the blockages, to
# the box of the nearest group of the general mix, Manhattan. Metal1 to
# Metal4 cannot cross the SRAMs, so a point in the channel counts only
# groups in the channel.
proc box_distance {x y box} {
    lassign $box x_low y_low x_high y_high
    return [expr {max(0.0, $x_low - $x, $x - $x_high) + max(0.0, $y_low - $y, $y - $y_high)}]
}
# Groups that hold a spare flop are counted again for the flops' reach.
set reach_boxes {}
set channel_boxes {}
set flop_boxes {}
set channel_flop_boxes {}
dict for {group insts} $spare_groups {
    if {[group_kind $group] ne "group"} {
        continue
    }
    set box [group_box $insts]
    set has_flop [expr {[llength [lmap inst $insts {expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? 1 : [continue]}}]] > 0}]
    set in_channel_box [expr {$channel_box ne "" && [covers $channel_box $box]}]
    lappend reach_boxes $box
    if {$in_channel_box} {
        lappend channel_boxes $box
    }
    if {$has_flop} {
        lappend flop_boxes $box
        if {$in_channel_box} {
            lappend channel_flop_boxes $box
        }
    }
}
proc nearest_box {x y boxes} {
    set nearest ""
    foreach box $boxes {
        set distance [box_distance $x $y $box]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}
set samples 0
set beyond {}
set worst 0.0
set flop_beyond {}
set flop_worst 0.0
foreach row [$block getRows] {
    lassign [box_of [$row getBBox]] row_x_low row_y_low row_x_high row_y_high
    set y [expr {($row_y_low + $row_y_high) / 2}]
    set segments [list [list $row_x_low $row_x_high]]
    foreach box [concat $hard_boxes [lmap inst $srams {box_of [$inst getBBox]}]] {
        lassign $box x_low y_low x_high y_high
        if {$y_low >= $row_y_high || $y_high <= $row_y_low} {
            continue
        }
        set cut {}
        foreach segment $segments {
            lassign $segment a b
            if {$x_high <= $a || $x_low >= $b} {
                lappend cut $segment
                continue
            }
            if {$x_low > $a} {
                lappend cut [list $a $x_low]
            }
            if {$x_high < $b} {
                lappend cut [list $x_high $b]
            }
        }
        set segments $cut
    }
    set in_channel [expr {$channel_box ne "" && $y > [lindex $channel_box 1] && $y < [lindex $channel_box 3]}]
    foreach segment $segments {
        lassign $segment a b
        set points {}
        for {set x $a} {$x < $b} {set x [expr {$x + $spare_sample_um}]} {
            lappend points $x
        }
        lappend points $b
        foreach x $points {
            set channel_point [expr {$in_channel && $x >= [lindex $channel_box 0] && $x <= [lindex $channel_box 2]}]
            set nearest [nearest_box $x $y [expr {$channel_point ? $channel_boxes : $reach_boxes}]]
            set flop_nearest [nearest_box $x $y [expr {$channel_point ? $channel_flop_boxes : $flop_boxes}]]
            if {$flop_nearest eq "" || $flop_nearest > $spare_reach_um} {
                lappend flop_beyond [format "(%.1f %.1f)%s %s" $x $y [expr {$channel_point ? " channel" : ""}] \
                    [expr {$flop_nearest eq "" ? "no flop" : [format "%.1f um" $flop_nearest]}]]
            }
            if {$flop_nearest ne "" && $flop_nearest > $flop_worst} {
                set flop_worst $flop_nearest
            }
            incr samples
            if {$nearest eq "" || $nearest > $spare_reach_um} {
                lappend beyond [format "(%.1f %.1f)%s %s" $x $y [expr {$channel_point ? " channel" : ""}] \
                    [expr {$nearest eq "" ? "no group" : [format "%.1f um" $nearest]}]]
            }
            if {$nearest ne "" && $nearest > $worst} {
                set worst $nearest
            }
        }
    }
}
check "spare reach" [expr {$table_ok && $samples > 0 && [llength $beyond] == 0 && [llength $reach_boxes] > 0}] \
    [format "%d row points every %.0f um, %d channel groups, worst %.1f um, reach %s um%s" $samples $spare_sample_um \
        [llength $channel_boxes] $worst $spare_reach_um \
        [expr {[llength $beyond] ? ", [llength $beyond] beyond: [lrange $beyond 0 2]" : ""}]]
check "spare flop reach" [expr {$table_ok && $samples > 0 && [llength $flop_beyond] == 0 && [llength $flop_boxes] > 0}] \
    [format "%d groups with a spare flop, worst %.1f um, reach %s um%s" [llength $flop_boxes] $flop_worst $spare_reach_um \
        [expr {[llength $flop_beyond] ? ", [llength $flop_beyond] beyond: [lrange $flop_beyond 0 2]" : ""}]]

# Every spare input tied: reset pins high, other data pins low; SCD and
# SCE are the chains', CLK the region's clock. At most the kit's fanout
# limit of loads on each spare tie net.
set spare_tie_fanout 8

# Clock region of each group: a grid group whose box centre lies within
# the reach of the configuration cluster's box centre, Manhattan, is on
# clk_cfg, as flow/4_spares.tcl places it; the configuration cluster is on
# clk_cfg, every other group, channel group and cluster on clk_core.
set group_port [dict create]
set cfg_centre ""
if {[dict exists $spare_groups cfg]} {
    lassign [group_box [dict get $spare_groups cfg]] x_low y_low x_high y_high
    set cfg_centre [list [expr {($x_low + $x_high) / 2.0}] [expr {($y_low + $y_high) / 2.0}]]
}
dict for {group insts} $spare_groups {
    set port clk_core
    if {$group eq "cfg"} {
        set port clk_cfg
    } elseif {[regexp {^g\d+$} $group] && $cfg_centre ne ""} {
        lassign [group_box $insts] x_low y_low x_high y_high
        set distance [expr {abs(($x_low + $x_high) / 2.0 - [lindex $cfg_centre 0]) + abs(($y_low + $y_high) / 2.0 - [lindex $cfg_centre 1])}]
        if {$distance <= $spare_reach_um} {
            set port clk_cfg
        }
    }
    dict set group_port $group $port
}
set untied {}
set wrong_clock {}
set tie_loads [dict create]
foreach inst $spare_insts {
    set group [lindex [split [$inst getName] _] 1]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set pin   [$mterm getName]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK} || $pin in {SCD SCE}} {
            continue
        }
        if {$pin eq "CLK"} {
            set port [dict get $group_port $group]
            if {[clock_root $iterm] ne $port} {
                lappend wrong_clock "[$inst getName] '[clock_root $iterm]'"
            }
            continue
        }
        set want [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set net  [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "" : [lmap candidate [$net getITerms] {
            expr {[$candidate isOutputSignal] ? [$candidate getInst] : [continue]}}]}]
        if {[llength $driver] != 1 || [[$driver getMaster] getName] ne $want || ![string match spare_* [$driver getName]]} {
            lappend untied "[$inst getName]/$pin"
            continue
        }
        dict incr tie_loads [$net getName]
    }
}
set overloaded [lmap {net loads} $tie_loads {expr {$loads > $spare_tie_fanout ? "$net $loads" : [continue]}}]
check "spare inputs tied" [expr {[llength $spare_insts] > 0 && [llength $untied] == 0}] \
    [expr {[llength $untied] ? "[llength $untied] untied or on the wrong tie: [lrange $untied 0 3]" : "every spare input on a spare tie cell of its level"}]
check "spare tie fanout" [expr {[llength $overloaded] == 0}] \
    [expr {[llength $overloaded] ? "over $spare_tie_fanout loads: [lrange $overloaded 0 3]" \
         : "[dict size $tie_loads] tie nets, at most [tcl::mathfunc::max 0 {*}[dict values $tie_loads]] loads"}]
check "spare clocks" [expr {[llength $wrong_clock] == 0}] \
    [expr {[llength $wrong_clock] ? "[llength $wrong_clock] off their region's clock: [lrange $wrong_clock 0 2]" : "clk_cfg for [llength [lmap {group port} $group_port {expr {$port eq "clk_cfg" ? $group : [continue]}}]] groups beside the configuration cluster, clk_core elsewhere"}]

# Every spare flop in a chain once stitched
set spare_flops [lmap inst $spare_insts {expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : [continue]}}]
if {$enabled == 0} {
    check "spare flops in chains" 1 "not stitched yet: [llength $spare_flops] spare flops"
} else {
    set unchained_spares [lmap inst $spare_flops {expr {[dict exists $in_chain [$inst getName]] ? [continue] : [$inst getName]}}]
    check "spare flops in chains" [expr {[llength $spare_flops] > 0 && [llength $unchained_spares] == 0}] \
        [expr {[llength $unchained_spares] ? "[llength $unchained_spares] not in a chain: [lrange $unchained_spares 0 2]" \
             : "[llength $spare_flops] of [llength $spare_flops] in chains"}]
}

# =============================================================================
# Verdict
# =============================================================================

if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: every check passed"
