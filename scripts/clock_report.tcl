# =============================================================================
# clock_report.tcl -- clock skew and insertion delay per clock
# =============================================================================
#
# Sourced by a stage script after its SDC and parasitics, it defines
# report_clock_tree_figures. Run alone, as
#   IN=build/jargeau_pwm/6_cts.odb openroad -exit scripts/clock_report.tcl
# it prints the figures of that database in the functional mode, with
# placement estimates.

# Register clock latencies of one clock at one corner
# The SDC sources the sign-off tool's clock arrival procedures for its port
# budgets. They are used here too, so these figures are measured as the port
# budgets are: midway between early and late arrival, clock gates and SRAMs
# left out. Only the clock's own register clock pins are read. The arrival
# at a pin comes for every corner at once, and the given corner is kept.
# The result is {instance ns}, or {pin ns} with key pin, where pin is the
# timer's pin.
proc register_latencies {clock corner {key instance}} {
    # Arrivals up to date, as the sign-off procedure has them
    sta::worst_slack_cmd max
    set macros [::clock_arrival::macros]
    set found  [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[$pin instance] cell] name] in $macros} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set edge   [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} {
            continue
        }
        set times [::clock_arrival::at_vertex $vertex $edge]
        if {![dict exists $times $clock $corner]} {
            continue
        }
        set name [expr {$key eq "pin" ? $pin : [sta::get_full_name [$pin instance]]}]
        dict set found $name [expr {[dict get $times $clock $corner] * 1e9}]
    }
    if {![dict size $found]} {
        error "register_latencies: no register latency of $clock at $corner"
    }
    return $found
}

# SRAM clock pin latency: {instance {corner ns}}
proc sram_latencies {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set pin [get_pins [$inst getName]/A_CLK]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        dict for {clock corners} $times {
            dict for {corner seconds} $corners {
                dict set found [$inst getName] $corner [expr {$seconds * 1e9}]
            }
        }
    }
    return $found
}

# Registers at both ends of the paths between two clocks: {clock {instance}}
proc crossing_clock_pins {first second} {
    set found [dict create $first {} $second {}]
    foreach {from to} [list $first $second $second $first] {
        foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                              -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            set start [get_property $path_end startpoint]
            set end   [get_property $path_end endpoint]
            if {![$start is_top_level_port]} {
                dict lappend found $from [get_full_name [get_cells -of_objects $start]]
            }
            if {![$end is_top_level_port]} {
                dict lappend found $to [get_full_name [get_cells -of_objects $end]]
            }
        }
    }
    dict for {clock instances} $found {
        dict set found $clock [lsort -unique $instances]
    }
    return $found
}

# Mean latency of a clock at the given registers, in ns
proc mean_pin_latency {clock instances corner} {
    set latencies [register_latencies $clock $corner]
    set sum 0.0
    set count 0
    foreach instance $instances {
        if {[dict exists $latencies $instance]} {
            set sum [expr {$sum + [dict get $latencies $instance]}]
            incr count
        }
    }
    if {$count == 0} {
        error "no latency of $clock at the given registers at $corner"
    }
    return [expr {$sum / $count}]
}

# Register latency spread of one clock at one corner, max minus min, in ns
proc clock_skew {clock corner} {
    set values [dict values [register_latencies $clock $corner]]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Cells of the clock trees, found by walking from each clock port through
# buffers and clock gates. A buffer that drives a register, SRAM or gate
# clock pin is a leaf driver, the rest are trunk. The result is a dict:
#   buffers {instance {clock C master M level L leaf 0|1}}
#   gates   {instance {clock C sinks N}}
#   sinks   {clock {registers N srams N}}
#   members {gate or clock {instance ...}}, a clock's own being its ungated
#           registers; names without escapes
proc clock_tree_cells {} {
    global clock_gate_cell
    set block [ord::get_db_block]
    set found   [dict create buffers {} gates {} sinks {}]
    set members [dict create]
    foreach clock [all_clocks] {
        set name  [get_name $clock]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock $name has no port of its name"
        }
        dict set found sinks $name [dict create registers 0 srams 0]
        # Queue entries: net, level, driving buffer, clock gate above
        set queue [list [list [$bterm getNet] 1 {} {}]]
        while {[llength $queue]} {
            lassign [lindex $queue 0] net level driver gate
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                set cell   [sta::find_liberty_cell [$master getName]]
                set output [$inst getFirstOutput]
                if {[$master isBlock]} {
                    set srams [dict get $found sinks $name srams]
                    dict set found sinks $name srams [incr srams]
                } elseif {$cell ne "" && [$cell is_buffer] && $output ne "NULL"
                          && [$output getNet] ne "NULL"} {
                    dict set found buffers [$inst getName] \
                        [dict create clock $name master [$master getName] level $level leaf 0]
                    lappend queue [list [$output getNet] [expr {$level + 1}] [$inst getName] $gate]
                    continue
                } elseif {[$master getName] eq $clock_gate_cell && $output ne "NULL"
                          && [$output getNet] ne "NULL"} {
                    dict set found gates [$inst getName] [dict create clock $name sinks 0]
                    lappend queue [list [$output getNet] [expr {$level + 1}] {} [$inst getName]]
                } else {
                    set sinks [dict get $found sinks $name registers]
                    dict set found sinks $name registers [incr sinks]
                    dict lappend members [expr {$gate eq "" ? $name : $gate}] \
                        [string map {\\ {}} [$inst getName]]
                    if {$gate ne ""} {
                        set count [dict get $found gates $gate sinks]
                        dict set found gates $gate sinks [incr count]
                    }
                }
                if {$driver ne ""} {
                    dict set found buffers $driver leaf 1
                }
            }
        }
    }
    dict set found members $members
    return $found
}

# Clock tree cells by master, trunk and leaf, and the clock gates
proc report_clock_tree_cells {channel} {
    set cells [clock_tree_cells]
    puts $channel "Clock tree buffers by master (trunk: drives buffers only; leaf: drives a sink)"
    puts $channel [format "%-10s %-16s %7s %7s %9s" clock master trunk leaf "levels"]
    set table [dict create]
    dict for {instance data} [dict get $cells buffers] {
        set key [list [dict get $data clock] [dict get $data master]]
        set role [expr {[dict get $data leaf] ? "leaf" : "trunk"}]
        dict incr table [list {*}$key $role]
        dict lappend table [list {*}$key levels] [dict get $data level]
    }
    set keys {}
    dict for {key value} $table {
        lappend keys [lrange $key 0 1]
    }
    set total 0
    foreach key [lsort -unique $keys] {
        set trunk 0
        set leaf  0
        if {[dict exists $table [list {*}$key trunk]]} {
            set trunk [dict get $table [list {*}$key trunk]]
        }
        if {[dict exists $table [list {*}$key leaf]]} {
            set leaf [dict get $table [list {*}$key leaf]]
        }
        set levels [lsort -integer -unique [dict get $table [list {*}$key levels]]]
        puts $channel [format "%-10s %-16s %7d %7d %9s" {*}$key $trunk $leaf \
            "[lindex $levels 0]-[lindex $levels end]"]
        incr total [expr {$trunk + $leaf}]
    }
    puts $channel "buffers in the clock trees: $total"

    puts $channel ""
    puts $channel "Clock gates"
    puts $channel [format "%-56s %-10s %7s" gate clock sinks]
    set gated 0
    dict for {gate data} [dict get $cells gates] {
        puts $channel [format "%-56s %-10s %7d" $gate [dict get $data clock] [dict get $data sinks]]
        incr gated [dict get $data sinks]
    }
    set registers 0
    dict for {clock counts} [dict get $cells sinks] {
        incr registers [dict get $counts registers]
    }
    if {$registers == 0} {
        error "no register clock pins found behind the clock ports"
    }
    puts $channel [format "register clock pins behind a gate: %d of %d (%.1f%%)" \
        $gated $registers [expr {100.0 * $gated / $registers}]]
}

# Tables of every clock at the slow and fast corners
# Skew is the spread of the registers' latencies, max minus min, over the
# whole clock. The crossing table gives the mean latency at the registers on
# paths between clk_core and each other clock, which the tree stage
# balances.
proc report_clock_tree_figures {channel} {
    set corners {slow_1p08V_125C fast_1p32V_m40C}
    set clocks  [lsort [lmap clock [all_clocks] {get_name $clock}]]
    set srams   [sram_latencies]

    puts $channel "Register clock latency (ns), midway between early and late arrival"
    puts $channel [format "%-10s %-16s %7s %7s %7s %7s %7s" clock corner sinks min mean max skew]
    foreach clock $clocks {
        foreach corner $corners {
            set values  [dict values [register_latencies $clock $corner]]
            set minimum [tcl::mathfunc::min {*}$values]
            set maximum [tcl::mathfunc::max {*}$values]
            set mean    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $channel [format "%-10s %-16s %7d %7.3f %7.3f %7.3f %7.3f" \
                $clock $corner [llength $values] $minimum $mean $maximum \
                [expr {$maximum - $minimum}]]
        }
    }

    puts $channel ""
    puts $channel "Mean latency at the crossing registers (ns)"
    puts $channel [format "%-10s %-16s %9s %9s %9s %11s" clock corner registers mean clk_core difference]
    foreach clock {clk_cfg clk_rail} {
        set crossing [crossing_clock_pins $clock clk_core]
        foreach corner $corners {
            set mean      [mean_pin_latency $clock [dict get $crossing $clock] $corner]
            set core_mean [mean_pin_latency clk_core [dict get $crossing clk_core] $corner]
            puts $channel [format "%-10s %-16s %9d %9.3f %9.3f %11.3f" $clock $corner \
                [llength [dict get $crossing $clock]] $mean $core_mean [expr {$core_mean - $mean}]]
        }
    }

    puts $channel ""
    puts $channel "SRAM clock pin latency (ns), clk_core, and its difference from the registers' mean"
    puts $channel [format "%-48s %16s %16s %16s %16s" instance {*}$corners \
        "[lindex $corners 0] diff" "[lindex $corners 1] diff"]
    set register_means [dict create]
    foreach corner $corners {
        dict set register_means $corner [register_mean clk_core $corner]
    }
    foreach instance [lsort [dict keys $srams]] {
        set row [format "%-48s" $instance]
        set differences {}
        foreach corner $corners {
            set latency [dict get $srams $instance $corner]
            append row [format " %16.3f" $latency]
            lappend differences [expr {$latency - [dict get $register_means $corner]}]
        }
        foreach difference $differences {
            append row [format " %16.3f" $difference]
        }
        puts $channel $row
    }

    puts $channel ""
    report_clock_tree_cells $channel
}

# Mean register latency of a whole clock at one corner, in ns
proc register_mean {clock corner} {
    set values [dict values [register_latencies $clock $corner]]
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Run alone
if {[ord::get_db_block] eq "NULL"} {
    if {![info exists ::env(IN)] || ![file exists $::env(IN)]} {
        error "clock_report.tcl: set IN to a database"
    }
    source flow/settings.tcl
    read_db $::env(IN)
    source flow/corners.tcl
    set ::SIGNOFF_MODE func
    set ::clock_tree_built 1
    read_sdc $sdc_file
    estimate_parasitics -placement
    report_clock_tree_figures stdout
}
