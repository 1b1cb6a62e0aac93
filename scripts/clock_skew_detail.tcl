# =============================================================================
# clock_skew_detail.tcl -- clk_core arrivals by branch, level and net
# =============================================================================
#
# Run from the repository root, as
#   IN=<database> OUT=<report> [SPEF=<base>] [CLOCK_R=<ohm/um>] THREADS=2 \
#       openroad -exit -no_init -threads 2 scripts/clock_skew_detail.tcl
# The figures are taken on placement estimates and, with SPEF, again on the
# corners' SPEF files that read_corner_parasitics reads from that base, in
# the functional mode with propagated clocks, at the corner of the skew
# goal. CLOCK_R replaces the estimate's clock wire resistance at every
# corner, for trials of another value. OUT.sinks.tsv and OUT.pins.tsv hold
# every sink's path and every tree pin's arrival.

source flow/settings.tcl
foreach name {IN OUT} {
    if {![info exists ::env($name)]} {
        error "clock_skew_detail.tcl: set $name"
    }
}
if {![file exists $::env(IN)]} {
    error "clock_skew_detail.tcl: no database $::env(IN)"
}
read_db $::env(IN)
source flow/corners.tcl
source scripts/clock_report.tcl

set sources estimate
if {[info exists ::env(SPEF)]} {
    foreach {corner library scale} $corner_table {
        if {![file exists $::env(SPEF).$corner.spef]} {
            error "clock_skew_detail.tcl: no SPEF $::env(SPEF).$corner.spef"
        }
    }
    lappend sources extraction
}

# Figures at the corner of the skew goal
set corner      slow_1p08V_125C
set clock_name  clk_core
set bin_ns      0.05
set list_length 20
set net_count   20
# The repair stage buffers every clock net with a register or SRAM clock
# pin over this slew (flow/8_repair.tcl)
set repair_clock_slew_ns 0.17
# A leaf cluster is at most 60 um across (flow/6_cts.tcl); a leaf net
# whose farthest sink lies beyond twice that is listed
set leaf_reach_um 120
# Largest difference allowed between this script's register arrival and
# the project's clock report
set same_ns     0.001

# Cells that the tree stage builds or keeps: the builder's buffers, the
# trim buffers and the clock gates. Any other cell in the tree was added
# later, by the repair stage.
set tree_stage_patterns {clkbuf_* delaybuf_* trim_*}

# Clock wire resistance for trials, in ohm/um, scaled per corner as
# flow/corners.tcl scales capacitance (resistance is not scaled)
if {[info exists ::env(CLOCK_R)]} {
    set clock_r_si [expr {$::env(CLOCK_R) * 1e6}]
    foreach {corner_name library scale} $corner_table {
        set scene [sta::find_scene $corner_name]
        set capacitance [est::wire_clk_capacitance $scene]
        est::set_h_wire_clk_rc_cmd $scene $clock_r_si $capacitance
        est::set_v_wire_clk_rc_cmd $scene $clock_r_si $capacitance
    }
}

set ::clock_tree_built 1
read_mode_constraints func

# =============================================================================
# Tree
# =============================================================================

# Each sink's path from the port: the port pin, then the input and output
# pin of each buffer or clock gate, then the sink's clock pin. A sink is a
# register clock pin, an SRAM clock pin, or any other load, kept apart.
set register_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
}
set pin_objects [dict create $clock_name [sta::find_pin $clock_name]]
set sinks   [dict create]
# Driver pin, load pins and object of each tree net
set tree_nets [dict create]
# Input pin of each tree cell, by its output pin
set cell_inputs [dict create]
set queue   [list [list [get_nets $clock_name] [list $clock_name] {}]]
while {[llength $queue]} {
    lassign [lindex $queue 0] net path gate
    set queue [lrange $queue 1 end]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set name [get_full_name $pin]
        lappend loads $name
        dict set pin_objects $name $pin
        set inst    [$pin instance]
        set cell    [$inst liberty_cell]
        set master  [expr {$cell eq "" ? "" : [$cell name]}]
        set db_inst [sta::sta_to_db_inst $inst]
        if {[[$db_inst getMaster] isBlock]} {
            set kind sram
        } elseif {[dict exists $register_pins $name]} {
            set kind register
        } elseif {$cell ne "" && ([$cell is_buffer] || $master eq $clock_gate_cell)} {
            set output [get_pins -of_objects $inst -filter "direction == output"]
            if {[llength $output] != 1} {
                error "clock tree cell [get_full_name $inst] has [llength $output] outputs"
            }
            dict set pin_objects [get_full_name $output] $output
            dict set cell_inputs [get_full_name $output] $name
            set below [expr {$master eq $clock_gate_cell ? [get_full_name $inst] : $gate}]
            lappend queue [list [get_nets -of_objects $output] \
                [concat $path [list $name [get_full_name $output]]] $below]
            continue
        } else {
            set kind other
        }
        dict set sinks $name [dict create kind $kind gate $gate path [concat $path [list $name]]]
    }
    dict set tree_nets [get_full_name $net] [list [lindex $path end] $loads $net]
}
set register_names {}
dict for {name sink} $sinks {
    if {[dict get $sink kind] eq "register"} {
        lappend register_names $name
    }
}
if {![llength $register_names]} {
    error "no register clock pin found below $clock_name"
}

# Cell and master of the cell that owns a pin
proc pin_cell {name} {
    global pin_objects
    return [get_full_name [[dict get $pin_objects $name] instance]]
}
proc pin_master {name} {
    global pin_objects clock_name
    if {$name eq $clock_name} {
        return port
    }
    set cell [[[dict get $pin_objects $name] instance] liberty_cell]
    return [expr {$cell eq "" ? "-" : [$cell name]}]
}

# First cell on a path that the tree stage did not build, or ""
proc later_cell {path} {
    global tree_stage_patterns clock_gate_cell
    foreach {input output} [lrange $path 1 end-1] {
        set cell [pin_cell $input]
        if {[pin_master $input] eq $clock_gate_cell} {
            continue
        }
        set built 0
        foreach pattern $tree_stage_patterns {
            if {[string match $pattern $cell]} {
                set built 1
            }
        }
        if {!$built} {
            return $cell
        }
    }
    return ""
}

# =============================================================================
# Arrivals
# =============================================================================

# Midway between early and late arrival of the rising clock at each tree
# pin, as the project's clock report measures the registers
proc tree_arrivals {} {
    global pin_objects corner clock_name
    sta::worst_slack_cmd max
    set found [dict create]
    dict for {name pin} $pin_objects {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $times $clock_name $corner]} {
            error "no $clock_name arrival at $name at $corner"
        }
        dict set found $name [expr {[dict get $times $clock_name $corner] * 1e9}]
    }
    return $found
}

# Slew at each register and SRAM clock pin, the worst of rise and fall over
# the corners, as the repair stage's clock slew step reads it
proc sink_slews {} {
    global sinks pin_objects
    set found [dict create]
    dict for {name sink} $sinks {
        if {[dict get $sink kind] eq "other"} {
            continue
        }
        set pin [dict get $pin_objects $name]
        dict set found $name [expr {max([get_property $pin slew_max_rise],
                                        [get_property $pin slew_max_fall])}]
    }
    return $found
}

set arrivals [dict create]
set slews    [dict create]
foreach source $sources {
    if {$source eq "estimate"} {
        estimate_parasitics -placement
    } else {
        read_corner_parasitics $::env(SPEF)
    }
    dict set arrivals $source [tree_arrivals]
    dict set slews $source [sink_slews]
    # The project's clock report must give each register the same arrival
    set latencies [register_latencies $clock_name $corner]
    if {[dict size $latencies] != [llength $register_names]} {
        error "$source: the clock report has [dict size $latencies] $clock_name registers,\
            the tree [llength $register_names]"
    }
    foreach name $register_names {
        set instance [pin_cell $name]
        if {![dict exists $latencies $instance]} {
            error "$source: the clock report has no latency of $instance"
        }
        set difference [expr {[dict get $latencies $instance] - [dict get $arrivals $source $name]}]
        if {abs($difference) > $same_ns} {
            error "$source: $name reads [format %.4f $difference] ns off the clock report"
        }
    }
}

# =============================================================================
# Figures
# =============================================================================

proc arrival {source name} {
    global arrivals
    return [dict get $arrivals $source $name]
}

# Level delays of a path: {level cell master wire_ns cell_ns}. Level 0 is
# the port; the port's driving cell counts in the wire to level 1.
proc path_levels {path source} {
    set levels [list [list 0 [lindex $path 0] port 0.0 0.0]]
    set previous [lindex $path 0]
    set level 1
    foreach {input output} [lrange $path 1 end] {
        set wire [expr {[arrival $source $input] - [arrival $source $previous]}]
        if {$output eq ""} {
            lappend levels [list $level [pin_cell $input] sink $wire 0.0]
            break
        }
        set cell [expr {[arrival $source $output] - [arrival $source $input]}]
        lappend levels [list $level [pin_cell $input] [pin_master $input] $wire $cell]
        set previous $output
        incr level
    }
    return $levels
}

# A path's delay in three parts: the port's net, the other wires, the cells
proc path_parts {path source} {
    set port  0.0
    set wire  0.0
    set cell  0.0
    foreach level [path_levels $path $source] {
        if {[lindex $level 0] == 1} {
            set port [lindex $level 3]
        } else {
            set wire [expr {$wire + [lindex $level 3]}]
        }
        set cell [expr {$cell + [lindex $level 4]}]
    }
    return [list $port $wire $cell]
}

proc mean {values} {
    if {![llength $values]} {
        error "mean of no values"
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# {count min mean max} of a list
proc statistics {values} {
    return [list [llength $values] [tcl::mathfunc::min {*}$values] [mean $values] \
        [tcl::mathfunc::max {*}$values]]
}

set report [open $::env(OUT) w]
puts $report "clk_core arrivals at $corner, functional mode, midway between early and late (ns)"
puts $report "database $::env(IN)"
puts $report "parasitics: [join $sources { and }][expr {[info exists ::env(SPEF)] ? " ($::env(SPEF))" : ""}]"
if {[info exists ::env(CLOCK_R)]} {
    puts $report "estimate's clock wire resistance replaced: $::env(CLOCK_R) ohm/um"
}
puts $report ""

# Sinks by kind, and every load that is neither register, SRAM nor gate
set kinds [dict create register 0 sram 0 other 0]
dict for {name sink} $sinks {
    dict incr kinds [dict get $sink kind]
}
puts $report "sinks: [dict get $kinds register] register clock pins, [dict get $kinds sram] SRAM\
    clock pins, [dict get $kinds other] other loads"
dict for {name sink} $sinks {
    if {[dict get $sink kind] eq "other"} {
        puts $report "  other load $name ([pin_master $name])"
    }
}
puts $report ""

# Register summary
puts $report "Register arrivals"
puts $report [format "%-11s %7s %7s %7s %7s %7s %9s %9s %9s" parasitics pins min mean max skew \
    "port net" "wires" "cells"]
foreach source $sources {
    set values {}
    set parts {}
    foreach name $register_names {
        lappend values [arrival $source $name]
        lappend parts [path_parts [dict get $sinks $name path] $source]
    }
    lassign [statistics $values] count minimum average maximum
    set row [format "%-11s %7d %7.3f %7.3f %7.3f %7.3f" $source $count $minimum $average \
        $maximum [expr {$maximum - $minimum}]]
    foreach index {0 1 2} {
        append row [format " %9.3f" [mean [lmap part $parts {lindex $part $index}]]]
    }
    puts $report $row
}
puts $report "(port net: the port's driving cell and net to the first buffer; wires and\
    cells: the means of the rest of each path)"
if {[llength $sources] > 1} {
    set first [lindex $sources 0]
    set last  [lindex $sources end]
    set changes [lmap name $register_names {expr {[arrival $last $name] - [arrival $first $name]}}]
    lassign [statistics $changes] count minimum average maximum
    set spread [expr {sqrt([mean [lmap change $changes {expr {($change - $average) ** 2}}]])}]
    puts $report [format "%s minus %s per register: mean %.3f, standard deviation %.3f, min %.3f, max %.3f" \
        $last $first $average $spread $minimum $maximum]
    set changes [lmap name $register_names {
        if {[later_cell [dict get $sinks $name path]] ne ""} {
            continue
        }
        expr {[arrival $last $name] - [arrival $first $name]}
    }]
    lassign [statistics $changes] count minimum average maximum
    set spread [expr {sqrt([mean [lmap change $changes {expr {($change - $average) ** 2}}]])}]
    puts $report [format "  the same without the registers behind cells added after the tree (%d):\
        mean %.3f, standard deviation %.3f, min %.3f, max %.3f" $count $average $spread $minimum $maximum]
}
puts $report ""

# Histogram
set all_values {}
foreach source $sources {
    foreach name $register_names {
        lappend all_values [arrival $source $name]
    }
}
set low_bin  [expr {int(floor([tcl::mathfunc::min {*}$all_values] / $bin_ns))}]
set high_bin [expr {int(floor([tcl::mathfunc::max {*}$all_values] / $bin_ns))}]
puts $report "Register arrivals in $bin_ns ns bins (registers per bin)"
puts $report [format "%-17s%s" "bin (ns)" [join [lmap source $sources {format " %11s" $source}] ""]]
for {set bin $low_bin} {$bin <= $high_bin} {incr bin} {
    set row [format "%6.3f to %6.3f " [expr {$bin * $bin_ns}] [expr {($bin + 1) * $bin_ns}]]
    foreach source $sources {
        set count 0
        foreach name $register_names {
            if {int(floor([arrival $source $name] / $bin_ns)) == $bin} {
                incr count
            }
        }
        append row [format " %11d" $count]
    }
    puts $report $row
}
puts $report ""

# Groups of registers, each with its mean, min and max arrival and the mean
# of the three parts of its paths, on each parasitics
proc write_groups {report title groups} {
    global sources sinks
    puts $report $title
    set header [format "%-52s %5s" group pins]
    foreach source $sources {
        append header [format " | %-10s %6s %6s %6s %6s %6s %6s" $source min mean max port wires cells]
    }
    puts $report $header
    foreach group [lsort [dict keys $groups]] {
        set names [dict get $groups $group]
        set row [format "%-52s %5d" $group [llength $names]]
        foreach source $sources {
            lassign [statistics [lmap name $names {arrival $source $name}]] count minimum average maximum
            set parts [lmap name $names {path_parts [dict get $sinks $name path] $source}]
            append row [format " | %-10s %6.3f %6.3f %6.3f" "" $minimum $average $maximum]
            foreach index {0 1 2} {
                append row [format " %6.3f" [mean [lmap part $parts {lindex $part $index}]]]
            }
        }
        puts $report $row
    }
    puts $report ""
}

# Branches by clock gate
set branches [dict create]
foreach name $register_names {
    set gate [dict get $sinks $name gate]
    dict lappend branches [expr {$gate eq "" ? "ungated" : $gate}] $name
}
write_groups $report "Branches by clock gate" $branches

# Branches by path: the port's load that the path takes, ungated or gated,
# and the leaf: the builder's sg13g2_buf_4 leaf, a larger builder buffer
# driving registers itself, or a cell added after the tree
set path_groups [dict create]
foreach name $register_names {
    set path  [dict get $sinks $name path]
    set later [later_cell $path]
    set leaf  [pin_master [lindex $path end-2]]
    if {$later ne ""} {
        set leaf "after the tree: [regsub {_[0-9]+$} $later {}]"
    } else {
        set leaf "leaf $leaf"
    }
    set gated [expr {[dict get $sinks $name gate] eq "" ? "ungated" : "gated"}]
    dict lappend path_groups "[pin_cell [lindex $path 1]], $gated, $leaf" $name
}
write_groups $report "Branches by path: the port's load taken, gate, leaf driver" $path_groups

# Skew without the registers behind cells added after the tree
puts $report "Skew without the registers behind cells added after the tree"
set kept {}
set later_count 0
foreach name $register_names {
    if {[later_cell [dict get $sinks $name path]] eq ""} {
        lappend kept $name
    } else {
        incr later_count
    }
}
foreach source $sources {
    if {[llength $kept]} {
        lassign [statistics [lmap name $kept {arrival $source $name}]] count minimum average maximum
        puts $report [format "%-11s %d of %d registers, %d left out: min %.3f max %.3f skew %.3f" \
            $source $count [llength $register_names] $later_count $minimum $maximum \
            [expr {$maximum - $minimum}]]
    }
}
puts $report ""

# Earliest and latest registers on each parasitics, with their levels
proc write_path {report name} {
    global sinks sources
    set sink  [dict get $sinks $name]
    set path  [dict get $sink path]
    set gate  [expr {[dict get $sink gate] eq "" ? "none" : [dict get $sink gate]}]
    set row [format "%s  gate %s  leaf %s (%s)  levels %d" $name $gate \
        [pin_cell [lindex $path end-1]] [pin_master [lindex $path end-2]] \
        [expr {([llength $path] - 2) / 2}]]
    foreach source $sources {
        append row [format "  %s %.3f" $source [arrival $source $name]]
    }
    puts $report $row
    set level_lists [lmap source $sources {path_levels $path $source}]
    for {set index 0} {$index < [llength [lindex $level_lists 0]]} {incr index} {
        set level [lindex $level_lists 0 $index]
        set row [format "    %2d %-56s %-14s" [lindex $level 0] [lindex $level 1] [lindex $level 2]]
        foreach levels $level_lists {
            set entry [lindex $levels $index]
            append row [format "  wire %6.3f cell %6.3f" [lindex $entry 3] [lindex $entry 4]]
        }
        puts $report $row
    }
}
foreach source $sources {
    set ordered [lsort -real -index 1 [lmap name $register_names {list $name [arrival $source $name]}]]
    foreach {title first final} [list Earliest 0 [expr {$list_length - 1}] \
                                      Latest end-[expr {$list_length - 1}] end] {
        puts $report "$title $list_length registers on the $source, levels from the port\
            (wire and cell delay, [join $sources { then }])"
        foreach entry [lrange $ordered $first $final] {
            write_path $report [lindex $entry 0]
        }
        puts $report ""
    }
}

# Clock pins over the repair stage's clock slew limit
puts $report "Register and SRAM clock pins over the repair stage's clock slew limit of\
    $repair_clock_slew_ns ns (worst corner)"
foreach source $sources {
    set over [lsort -real -decreasing -index 1 [lmap {name slew} [dict get $slews $source] {
        if {$slew <= $repair_clock_slew_ns} {
            continue
        }
        list $name $slew
    }]]
    set worst [lindex [lsort -real -decreasing [dict values [dict get $slews $source]]] 0]
    puts $report [format "%-11s %d pins over, worst %.3f ns" $source [llength $over] $worst]
    foreach entry [lrange $over 0 [expr {$net_count - 1}]] {
        set name [lindex $entry 0]
        puts $report [format "    %-60s %.3f ns  driver %s" $name [lindex $entry 1] \
            [pin_cell [lindex [dict get $sinks $name path] end-1]]]
    }
}
puts $report ""

# SRAM clock pins against the registers' mean
puts $report "SRAM clock pins, levels from the port (wire and cell delay, [join $sources { then }])"
foreach source $sources {
    set register_mean [mean [lmap name $register_names {arrival $source $name}]]
    dict for {name sink} $sinks {
        if {[dict get $sink kind] eq "sram"} {
            puts $report [format "%-11s %-52s %.3f, register mean %+.3f" $source $name \
                [arrival $source $name] [expr {[arrival $source $name] - $register_mean}]]
        }
    }
}
dict for {name sink} $sinks {
    if {[dict get $sink kind] eq "sram"} {
        write_path $report $name
    }
}
puts $report ""

close $report

# =============================================================================
# Nets
# =============================================================================

# Routed length of a net by layer, in um, from its wire
proc routed_lengths {db_net} {
    set lengths [dict create]
    set wire [$db_net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set dbu [[ord::get_db_block] getDefUnits]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set previous {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                            $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set previous {}
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                set step [expr {(abs([lindex $point 0] - [lindex $previous 0])
                                 + abs([lindex $point 1] - [lindex $previous 1])) / double($dbu)}]
                dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $step}]
            }
            set previous $point
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            set bottom [[$via getBottomLayer] getName]
            set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
            set bottom [[$via getBottomLayer] getName]
            set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        }
    }
    return $lengths
}

# Half perimeter of a net's pins, in um
proc pin_span {db_net} {
    set dbu [[ord::get_db_block] getDefUnits]
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$db_net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Each tree net's stage: its driver's cell delay and its slowest wire, on
# each parasitics. The nets whose stage changes most between the first
# parasitics and the last are listed with their pins' span and, where
# routed, their routed length by layer.
set block [ord::get_db_block]
set net_rows {}
dict for {net_name entry} $tree_nets {
    lassign $entry driver loads net
    if {![llength $loads]} {
        continue
    }
    set row [list $net_name $driver [llength $loads] $net]
    set stages {}
    foreach source $sources {
        set cell_delay 0.0
        if {$driver ne $clock_name} {
            set cell_delay [expr {[arrival $source $driver]
                                  - [arrival $source [dict get $cell_inputs $driver]]}]
        }
        set wire_delay [tcl::mathfunc::max {*}[lmap load $loads {
            expr {[arrival $source $load] - [arrival $source $driver]}}]]
        lappend row $cell_delay $wire_delay
        lappend stages [expr {$cell_delay + $wire_delay}]
    }
    lappend net_rows [list [expr {[lindex $stages end] - [lindex $stages 0]}] $row]
}
set net_rows [lsort -real -index 0 $net_rows]
set channel [open $::env(OUT) a]
puts $channel "Tree nets: driver cell delay and slowest wire delay, [join $sources { then }];\
    pin span and routed length in um"
proc write_net {channel entry} {
    global block pin_objects clock_name
    lassign $entry change row
    set net_name [lindex $row 0]
    set driver   [lindex $row 1]
    set db_net   [sta::sta_to_db_net [lindex $row 3]]
    set lengths  [routed_lengths $db_net]
    set routed   0.0
    set layers   {}
    dict for {layer length} $lengths {
        set routed [expr {$routed + $length}]
        lappend layers [format "%s %.0f" $layer $length]
    }
    set text [format "%-44s %-14s %3d" $net_name [pin_master $driver] [lindex $row 2]]
    foreach {cell wire} [lrange $row 4 end] {
        append text [format "  cell %6.3f wire %6.3f" $cell $wire]
    }
    append text [format "  change %+6.3f  span %6.1f  routed %6.1f  %s" $change \
        [pin_span $db_net] $routed [join $layers {, }]]
    puts $channel $text
}
# Leaf nets: the farthest register or SRAM clock pin from the net's driver
# pin
proc pin_xy {name} {
    global pin_objects
    lassign [[sta::sta_to_db_pin [dict get $pin_objects $name]] getAvgXY] found x y
    if {!$found} {
        error "pin $name has no shape"
    }
    return [list $x $y]
}
set dbu [$block getDefUnits]
set long_leaves {}
set leaf_count 0
dict for {net_name entry} $tree_nets {
    lassign $entry driver loads net
    if {$driver eq $clock_name} {
        continue
    }
    lassign [pin_xy $driver] driver_x driver_y
    set farthest -1.0
    foreach load $loads {
        if {![dict exists $sinks $load] || [dict get $sinks $load kind] eq "other"} {
            continue
        }
        lassign [pin_xy $load] x y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
        set farthest [expr {max($farthest, $distance)}]
    }
    if {$farthest < 0} {
        continue
    }
    incr leaf_count
    if {$farthest > $leaf_reach_um} {
        lappend long_leaves [list $net_name $farthest [pin_master $driver] [llength $loads]]
    }
}
puts $channel "Leaf nets with a register or SRAM clock pin more than $leaf_reach_um um from\
    the driver pin: [llength $long_leaves] of $leaf_count"
set masters [dict create]
foreach entry $long_leaves {
    dict incr masters [lindex $entry 2]
}
puts $channel "  by driver: [join [lmap {master count} $masters {format "%s %d" $master $count}] {, }]"
foreach entry [lrange [lsort -real -decreasing -index 1 $long_leaves] 0 [expr {$net_count - 1}]] {
    puts $channel [format "    %-52s %-14s %3d loads  farthest %6.1f um" [lindex $entry 0] \
        [lindex $entry 2] [lindex $entry 3] [lindex $entry 1]]
}
# Cells added after the tree, with the net that feeds each and the net
# that each drives
proc net_text {db_net} {
    set routed 0.0
    set layers {}
    dict for {layer length} [routed_lengths $db_net] {
        set routed [expr {$routed + $length}]
        lappend layers [format "%s %.0f" $layer $length]
    }
    return [format "%s: span %.1f um, routed %.1f um (%s)" [$db_net getName] [pin_span $db_net] \
        $routed [join $layers {, }]]
}
set later_cells [dict create]
dict for {name sink} $sinks {
    set later [later_cell [dict get $sink path]]
    if {$later ne ""} {
        dict lappend later_cells $later $name
    }
}
puts $channel "Cells added after the tree: [dict size $later_cells]"
dict for {later names} $later_cells {
    set inst [$block findInst $later]
    set box  [$inst getBBox]
    puts $channel [format "  %s (%s) at %.1f %.1f um, %d sinks below" $later [[$inst getMaster] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [llength $names]]
    set input  [[$inst findITerm A] getNet]
    set driver [[$input getFirstOutput] getInst]
    puts $channel "    fed by [$driver getName] ([[$driver getMaster] getName]), [net_text $input]"
    puts $channel "    drives [net_text [[$inst getFirstOutput] getNet]]"
    foreach source $sources {
        set values [lmap name $names {arrival $source $name}]
        puts $channel [format "    %-11s sinks %.3f to %.3f ns" $source \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}
puts $channel "Stage later on the [lindex $sources end]"
foreach entry [lreverse [lrange $net_rows end-[expr {$net_count - 1}] end]] {
    write_net $channel $entry
}
puts $channel "Stage earlier on the [lindex $sources end]"
foreach entry [lrange $net_rows 0 [expr {$net_count - 1}]] {
    write_net $channel $entry
}
close $channel

# =============================================================================
# Tables for comparison
# =============================================================================

set channel [open $::env(OUT).sinks.tsv w]
puts $channel [join {pin kind gate path} \t]
dict for {name sink} $sinks {
    puts $channel [join [list $name [dict get $sink kind] [dict get $sink gate] [dict get $sink path]] \t]
}
close $channel
set channel [open $::env(OUT).pins.tsv w]
puts $channel [join [concat pin master $sources] \t]
dict for {name pin} $pin_objects {
    set row [list $name [pin_master $name]]
    foreach source $sources {
        lappend row [format %.4f [arrival $source $name]]
    }
    puts $channel [join $row \t]
}
close $channel
