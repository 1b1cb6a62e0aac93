# =============================================================================
# clock_report.tcl -- clock skew and insertion delay per clock
# =============================================================================
#
# Sourced by a stage script after its SDC and parasitics, it defines
# report_clock_tree_figures. Run alone, as
#   IN=build/jargeau_pwm/6_cts.odb openroad -exit scripts/clock_report.tcl
# it prints the figures of that database in the functional mode, with
# placement estimates.

# Latency of each register's active clock edge
# The SDC sources the sign-off tool's clock arrival procedures for its port
# budgets. They are used here too, so these figures are measured as the port
# budgets are: midway between early and late arrival, clock gates and SRAMs
# left out. The result is {clock {instance {corner ns}}}.
proc register_latencies {} {
    set found [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            set instance [sta::get_full_name [$pin instance]]
            dict for {corner seconds} $corners {
                dict set found $clock $instance $corner [expr {$seconds * 1e9}]
            }
        }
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
    set latencies [dict get [register_latencies] $clock]
    set sum 0.0
    set count 0
    foreach instance $instances {
        if {[dict exists $latencies $instance $corner]} {
            set sum [expr {$sum + [dict get $latencies $instance $corner]}]
            incr count
        }
    }
    if {$count == 0} {
        error "no latency of $clock at the given registers at $corner"
    }
    return [expr {$sum / $count}]
}

# Tables of every clock at the slow and fast corners
# Skew is the spread of the registers' latencies, max minus min, over the
# whole clock. The crossing table gives the mean latency at the registers on
# paths between clk_core and each other clock, which the tree stage
# balances.
proc report_clock_tree_figures {channel} {
    set corners   {slow_1p08V_125C fast_1p32V_m40C}
    set registers [register_latencies]
    set srams     [sram_latencies]

    puts $channel "Register clock latency (ns), midway between early and late arrival"
    puts $channel [format "%-10s %-16s %7s %7s %7s %7s %7s" clock corner sinks min mean max skew]
    foreach clock [lsort [dict keys $registers]] {
        foreach corner $corners {
            set values {}
            dict for {instance times} [dict get $registers $clock] {
                if {[dict exists $times $corner]} {
                    lappend values [dict get $times $corner]
                }
            }
            if {![llength $values]} {
                continue
            }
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
    puts $channel "SRAM clock pin latency (ns), clk_core"
    puts $channel [format "%-48s %16s %16s" instance {*}$corners]
    foreach instance [lsort [dict keys $srams]] {
        set row [format "%-48s" $instance]
        foreach corner $corners {
            append row [format " %16.3f" [dict get $srams $instance $corner]]
        }
        puts $channel $row
    }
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
