# =============================================================================
# electrical.tcl -- nets with a pin at or near its slew or capacitance limit
# =============================================================================

# Sourced by the routing stage (flow/7_route.tcl), the repair stage
# (flow/8_repair.tcl) and the ECO (eco/10_eco.tcl), after their
# constraints and parasitics.
#
# electrical_nets slew_margin_pct capacitance_margin_pct
#   Returns a dict {net name -> net} of every net with a pin whose slew or
#   load is over its limit less the margin: with a margin of 10, a pin at
#   more than 90% of its limit. A margin of 0 gives the violators alone.
#   The timer's report lists pins by slack, worst first; the list is read
#   in growing lengths until its last pin is outside the margin, so that no
#   pin within the margin is cut off.
#
# ports_without_buffer
#   Returns the block terminals of the signal ports that switch and have no
#   buffer of their own, which sign-off's electrical check asks of each
#   digital port. A port has one when its net holds one cell pin besides
#   the port and its antenna diodes, and that cell's Liberty function is a
#   buffer (a delay cell counts). Clock ports, unread inputs and outputs
#   driven by a tie cell do not switch. Needs the clocks of the
#   constraints.

proc electrical_report_pins {check margin_pct max_count} {
    # with_output_to_variable evaluates its body in its own scope, where
    # this procedure's variables are unknown, and hides the error
    sta::redirect_string_begin
    set failed [catch {report_check_types -$check -max_count $max_count -digits 4} message]
    set report [sta::redirect_string_end]
    if {$failed} {
        error "electrical_report_pins: report_check_types -$check failed: $message"
    }
    set pins   {}
    set listed 0
    set open   0
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((VIOLATED|MET)\)} \
                 $line -> pin_name limit value slack verdict]} {
            continue
        }
        incr listed
        if {$slack < $limit * $margin_pct / 100.0} {
            lappend pins $pin_name
            set open 1
        } else {
            set open 0
        }
    }
    return [list $pins $listed $open]
}

proc electrical_nets {slew_margin_pct capacitance_margin_pct} {
    set nets [dict create]
    foreach {check margin_pct} [list max_slew $slew_margin_pct max_capacitance $capacitance_margin_pct] {
        set max_count 100
        while 1 {
            lassign [electrical_report_pins $check $margin_pct $max_count] pins listed open
            # The last listed pin lies within the margin: the list may go on
            if {!$open || $listed < $max_count} {
                break
            }
            set max_count [expr {$max_count * 4}]
            if {$max_count > 1000000} {
                error "electrical_nets: over 1,000,000 pins within $margin_pct% of the $check limit"
            }
        }
        foreach pin_name $pins {
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $pin_name]
            }
            if {$pin eq ""} {
                error "electrical_nets: the $check report names $pin_name, which is neither pin nor port"
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            dict set nets [get_full_name $net] $net
        }
    }
    return $nets
}

# =============================================================================
# Port buffers
# =============================================================================

# Antenna diodes on the port's net are left out, as sign-off leaves them
proc port_has_buffer {bterm} {
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            lappend loads $iterm
        }
    }
    if {[llength [$net getBTerms]] != 1 || [llength $loads] != 1} {
        return 0
    }
    set master [[[lindex $loads 0] getInst] getMaster]
    set cell   [lindex [get_lib_cells -quiet */[$master getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc port_switches {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        return 0
    }
    foreach iterm $iterms {
        if {[$iterm isOutputSignal]
            && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

proc ports_without_buffer {} {
    set block [ord::get_db_block]
    set found {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set bterm [$block findBTerm [get_full_name $port]]
        if {[port_switches $bterm] && ![port_has_buffer $bterm]} {
            lappend found $bterm
        }
    }
    return $found
}
