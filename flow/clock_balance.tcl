# =============================================================================
# clock_balance.tcl -- clock buffer sizing toward the register mean
# =============================================================================

# balance_clock_tree clock corner bound_ns slew_limit_ns sizes rounds refresh channel
#   Sizes the clock's tree buffers on the extraction so that the registers
#   below each buffer come within bound_ns of the clock's mean latency at
#   the corner. A buffer is a candidate when every sink below it is a
#   register clock pin of the clock. One whose registers lie late on the
#   mean by more than the bound is sized up one step of sizes, one whose
#   registers lie early is sized down one step. Larger subtrees go first,
#   and a buffer below one moved in the same round waits for the next.
#   A move is undone when its registers end further from the mean than
#   before, or a clock pin below it exceeds slew_limit_ns. A round that
#   widens the clock's skew is undone whole, and the step stops. refresh is
#   a command that reads the parasitics again. Each move kept is written to
#   channel. Returns the count of moves kept. The latencies are those of
#   register_latencies in scripts/clock_report.tcl, which the stage sources.
#
# The tree stage balances on placement estimates, and its trim moves a gate
# by a whole buffer, about 0.36 ns at the slow corner. Routing then
# lengthens some clock nets around the SRAMs by up to 2.3 times their span.
# A size step moves a subtree by 0.02 ns to 0.10 ns and keeps the tree's
# levels and wires, so the extraction stays valid for every wire. The timer
# drops the parasitics of each net on a resized cell, and would time those
# nets without wire, so refresh runs after each change.

# Min, mean and max of the latencies of the given pins, all pins if none
proc latency_spread {latencies {pins {}}} {
    if {![llength $pins]} {
        set values [dict values $latencies]
    } else {
        set values {}
        foreach pin $pins {
            lappend values [dict get $latencies $pin]
        }
    }
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set mean    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $minimum $mean $maximum]
}

# Largest distance of the pins' latencies from the mean, in ns
proc latency_deviation {latencies pins mean} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, abs([dict get $latencies $pin] - $mean))}]
    }
    return $worst
}

# Slew of a clock pin over both edges and every loaded corner, in ns; the
# repair stage's clock slew step uses it too
proc clock_pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc clock_pins_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [clock_pin_slew $pin])}]
    }
    return $worst
}

# Driver of a net, when it is a buffer of sizes: its instance, or ""
proc buffer_driving {net sizes} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        return ""
    }
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    if {[lsearch -exact $sizes [[$inst getMaster] getName]] < 0} {
        return ""
    }
    return $cell
}

# Tree buffers of sizes above the given register pins: {instance {inst pins
# parent}}, where inst is the database instance, pins the registers below
# the buffer and parent the candidate buffer that drives it, if any. A
# buffer with any other sink below it is left out, and so is every buffer
# above it.
proc clock_subtrees {register_pins sizes} {
    set subtrees [dict create]
    set excluded [dict create]

    foreach pin [dict keys $register_pins] {
        set name [buffer_driving [get_nets -of_objects $pin] $sizes]
        while {$name ne ""} {
            if {![dict exists $subtrees $name]} {
                set cell $name
                set input [get_pins -of_objects $cell -filter "direction == input"]
                dict set subtrees $name [dict create inst [sta::sta_to_db_inst $cell] pins {} \
                    parent [buffer_driving [get_nets -of_objects $input] $sizes]]
                # Any load of the buffer's net that is neither a register of
                # the clock nor a buffer of the tree excludes it
                set output [get_pins -of_objects $cell -filter "direction == output"]
                foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
                    if {[dict exists $register_pins $load]} {
                        continue
                    }
                    set load_cell [sta::sta_to_db_inst [get_cells -of_objects $load]]
                    if {[lsearch -exact $sizes [[$load_cell getMaster] getName]] < 0} {
                        dict set excluded $name 1
                    }
                }
            }
            set pins [dict get $subtrees $name pins]
            lappend pins $pin
            dict set subtrees $name pins $pins
            set name [dict get $subtrees $name parent]
        }
    }

    # A buffer above an excluded one is excluded too
    foreach name [dict keys $excluded] {
        set parent [dict get $subtrees $name parent]
        while {$parent ne "" && ![dict exists $excluded $parent]} {
            dict set excluded $parent 1
            set parent [dict get $subtrees $parent parent]
        }
    }
    foreach name [dict keys $excluded] {
        dict unset subtrees $name
    }

    # A buffer whose parent is excluded is a root of the candidates
    dict for {name subtree} $subtrees {
        if {[dict exists $excluded [dict get $subtree parent]]} {
            dict set subtrees $name parent ""
        }
    }
    return $subtrees
}

proc balance_clock_tree {clock corner bound_ns slew_limit_ns sizes rounds refresh channel} {
    set db [ord::get_db]
    set latencies [register_latencies $clock $corner pin]
    set subtrees  [clock_subtrees $latencies $sizes]

    # Larger subtrees first, then by name, so that runs repeat
    set order {}
    dict for {name subtree} $subtrees {
        lappend order [list $name [get_full_name $name] [llength [dict get $subtree pins]]]
    }
    set order [lmap entry [lsort -integer -decreasing -index 2 [lsort -index 1 $order]] {lindex $entry 0}]

    lassign [latency_spread $latencies] minimum mean maximum
    puts $channel [format "%s at %s: %d tree buffers with registers alone below, bound %.3f ns, slew limit %.3f ns" \
        $clock $corner [llength $order] $bound_ns $slew_limit_ns]
    puts $channel [format "start: min %.3f mean %.3f max %.3f skew %.3f ns" \
        $minimum $mean $maximum [expr {$maximum - $minimum}]]
    puts $channel [format "%-5s %-48s %-13s %-13s %5s %-21s %-21s" round buffer from to pins \
        "min, mean, max before" "min, mean, max after"]

    set kept 0
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [latency_spread $latencies] minimum mean maximum
        set skew [expr {$maximum - $minimum}]

        # Moves of the round, none below another
        set moves [dict create]
        set moved_above [dict create]
        foreach name $order {
            set parent [dict get $subtrees $name parent]
            set blocked 0
            while {$parent ne ""} {
                if {[dict exists $moves $parent]} {
                    set blocked 1
                    break
                }
                set parent [dict get $subtrees $parent parent]
            }
            if {$blocked} {
                continue
            }
            set pins [dict get $subtrees $name pins]
            lassign [latency_spread $latencies $pins] low middle high
            if {$middle > $mean + $bound_ns} {
                set step 1
            } elseif {$middle < $mean - $bound_ns} {
                set step -1
            } else {
                continue
            }
            set master [[dict get $subtrees $name inst] getMaster]
            set size   [expr {[lsearch -exact $sizes [$master getName]] + $step}]
            if {$size < 0 || $size >= [llength $sizes]} {
                continue
            }
            dict set moves $name [dict create from [$master getName] to [lindex $sizes $size] \
                before [list $low $middle $high] deviation [latency_deviation $latencies $pins $mean]]
        }
        if {![dict size $moves]} {
            break
        }
        dict for {name move} $moves {
            if {![[dict get $subtrees $name inst] swapMaster [$db findMaster [dict get $move to]]]} {
                error "balance_clock_tree: $name not resized to [dict get $move to]"
            }
        }
        uplevel #0 $refresh

        # Moves that left their registers further out, or a pin too slow
        set after [register_latencies $clock $corner pin]
        lassign [latency_spread $after] new_minimum new_mean new_maximum
        set undone 0
        dict for {name move} $moves {
            set pins [dict get $subtrees $name pins]
            if {[latency_deviation $after $pins $new_mean] >= [dict get $move deviation]
                || [clock_pins_slew $pins] > $slew_limit_ns} {
                [dict get $subtrees $name inst] swapMaster [$db findMaster [dict get $move from]]
                dict unset moves $name
                incr undone
            }
        }
        if {$undone} {
            uplevel #0 $refresh
            set after [register_latencies $clock $corner pin]
            lassign [latency_spread $after] new_minimum new_mean new_maximum
        }
        if {![dict size $moves]} {
            puts $channel [format "round %d: every move undone (%d)" $round $undone]
            break
        }
        if {$new_maximum - $new_minimum > $skew} {
            dict for {name move} $moves {
                [dict get $subtrees $name inst] swapMaster [$db findMaster [dict get $move from]]
            }
            uplevel #0 $refresh
            set latencies [register_latencies $clock $corner pin]
            puts $channel [format "round %d undone: %d moves gave skew %.3f ns against %.3f ns" \
                $round [dict size $moves] [expr {$new_maximum - $new_minimum}] $skew]
            break
        }
        dict for {name move} $moves {
            puts $channel [format "%-5d %-48s %-13s %-13s %5d %6.3f %6.3f %6.3f   %6.3f %6.3f %6.3f" \
                $round [get_full_name $name] [dict get $move from] [dict get $move to] \
                [llength [dict get $subtrees $name pins]] {*}[dict get $move before] \
                {*}[latency_spread $after [dict get $subtrees $name pins]]]
        }
        incr kept [dict size $moves]
        set latencies $after
        puts $channel [format "round %d: %d moves kept, %d undone, min %.3f mean %.3f max %.3f skew %.3f ns" \
            $round [dict size $moves] $undone $new_minimum $new_mean $new_maximum \
            [expr {$new_maximum - $new_minimum}]]
        flush $channel
    }
    lassign [latency_spread $latencies] minimum mean maximum
    puts $channel [format "end: min %.3f mean %.3f max %.3f skew %.3f ns, %d moves kept" \
        $minimum $mean $maximum [expr {$maximum - $minimum}] $kept]
    flush $channel
    return $kept
}

# Worst setup slack of the paths from the registers of the given clock
# pins, in ns, over their output pins; "" when no path is timed
proc register_output_slack {pins} {
    set worst ""
    foreach pin $pins {
        set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
        foreach output $outputs {
            set slack [get_property $output slack_max]
            if {![string is double -strict $slack] || $slack > 1e6} {
                continue
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# recover_clock_power clock corner sizes slew_limit_ns guard_ns setup_floor_ns rounds refresh channel
#   Sizes the clock's tree buffers down one step of sizes where the skew
#   leaves room, which takes back internal power and the input load of the
#   net above. The candidates are those of balance_clock_tree. One is tried
#   when every register below it lies guard_ns or more before the clock's
#   latest register at the start of the step. A move is undone when a
#   register below it ends later than that, a clock pin below it exceeds
#   slew_limit_ns, or the setup slack of a path from a register below it
#   falls under setup_floor_ns (or under its own value, where that was
#   lower already). A buffer whose move was undone is not tried again.
#   Larger masters go first, then larger subtrees, and no buffer moves in
#   the same round as one above or below it. A round that widens the
#   clock's skew is undone whole, and the step stops. Each move kept is
#   written to channel. Returns the count of moves kept.
proc recover_clock_power {clock corner sizes slew_limit_ns guard_ns setup_floor_ns rounds refresh channel} {
    set db [ord::get_db]
    set latencies [register_latencies $clock $corner pin]
    set subtrees  [clock_subtrees $latencies $sizes]

    set order {}
    dict for {name subtree} $subtrees {
        set size [lsearch -exact $sizes [[[dict get $subtree inst] getMaster] getName]]
        lappend order [list $name [get_full_name $name] [llength [dict get $subtree pins]] $size]
    }
    set order [lsort -integer -decreasing -index 2 [lsort -index 1 $order]]
    # lsort is stable, so the larger subtree still goes first within a master
    set order [lmap entry [lsort -integer -decreasing -index 3 $order] {lindex $entry 0}]

    lassign [latency_spread $latencies] minimum mean maximum
    set ceiling [expr {$maximum - $guard_ns}]
    puts $channel [format "%s at %s: %d tree buffers with registers alone below, latest register %.3f ns, ceiling %.3f ns, setup floor %.3f ns" \
        $clock $corner [llength $order] $maximum $ceiling $setup_floor_ns]
    puts $channel [format "start: min %.3f mean %.3f max %.3f skew %.3f ns, worst setup %.3f ns, worst hold %.3f ns" \
        $minimum $mean $maximum [expr {$maximum - $minimum}] [worst_slack -max] [worst_slack -min]]
    puts $channel [format "%-5s %-48s %-13s %-13s %5s %-21s %-21s %s" round buffer from to pins \
        "min, mean, max before" "min, mean, max after" "setup before, after"]

    set undone_before [dict create]
    set kept 0
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [latency_spread $latencies] minimum mean maximum
        set skew [expr {$maximum - $minimum}]

        # Moves of the round, none above or below another
        set moves [dict create]
        set above_moves [dict create]
        foreach name $order {
            if {[dict exists $undone_before $name] || [dict exists $above_moves $name]} {
                continue
            }
            set parents {}
            set parent [dict get $subtrees $name parent]
            set blocked 0
            while {$parent ne ""} {
                if {[dict exists $moves $parent]} {
                    set blocked 1
                    break
                }
                lappend parents $parent
                set parent [dict get $subtrees $parent parent]
            }
            if {$blocked} {
                continue
            }
            set master [[dict get $subtrees $name inst] getMaster]
            set size   [expr {[lsearch -exact $sizes [$master getName]] - 1}]
            if {$size < 0} {
                continue
            }
            set pins [dict get $subtrees $name pins]
            lassign [latency_spread $latencies $pins] low middle high
            if {$high > $ceiling} {
                continue
            }
            set slack [register_output_slack $pins]
            set floor $setup_floor_ns
            if {$slack ne "" && $slack < $floor} {
                set floor $slack
            }
            dict set moves $name [dict create from [$master getName] to [lindex $sizes $size] \
                before [list $low $middle $high] slack $slack floor $floor]
            foreach parent $parents {
                dict set above_moves $parent 1
            }
        }
        if {![dict size $moves]} {
            break
        }
        dict for {name move} $moves {
            if {![[dict get $subtrees $name inst] swapMaster [$db findMaster [dict get $move to]]]} {
                error "recover_clock_power: $name not resized to [dict get $move to]"
            }
        }
        uplevel #0 $refresh

        # Moves that took a register past the ceiling, a pin over the slew
        # limit or a path under its floor
        set after [register_latencies $clock $corner pin]
        set undone 0
        dict for {name move} $moves {
            set pins [dict get $subtrees $name pins]
            lassign [latency_spread $after $pins] low middle high
            set slack [register_output_slack $pins]
            dict set moves $name slack_after $slack
            if {$high > $ceiling || [clock_pins_slew $pins] > $slew_limit_ns
                || ($slack ne "" && $slack < [dict get $move floor])} {
                [dict get $subtrees $name inst] swapMaster [$db findMaster [dict get $move from]]
                dict unset moves $name
                dict set undone_before $name 1
                incr undone
            }
        }
        if {$undone} {
            uplevel #0 $refresh
            set after [register_latencies $clock $corner pin]
        }
        lassign [latency_spread $after] new_minimum new_mean new_maximum
        if {![dict size $moves]} {
            puts $channel [format "round %d: every move undone (%d)" $round $undone]
            continue
        }
        if {$new_maximum - $new_minimum > $skew} {
            dict for {name move} $moves {
                [dict get $subtrees $name inst] swapMaster [$db findMaster [dict get $move from]]
            }
            uplevel #0 $refresh
            set latencies [register_latencies $clock $corner pin]
            puts $channel [format "round %d undone: %d moves gave skew %.3f ns against %.3f ns" \
                $round [dict size $moves] [expr {$new_maximum - $new_minimum}] $skew]
            break
        }
        dict for {name move} $moves {
            set slack_before [dict get $move slack]
            set slack_after  [dict get $move slack_after]
            puts $channel [format "%-5d %-48s %-13s %-13s %5d %6.3f %6.3f %6.3f   %6.3f %6.3f %6.3f   %s, %s" \
                $round [get_full_name $name] [dict get $move from] [dict get $move to] \
                [llength [dict get $subtrees $name pins]] {*}[dict get $move before] \
                {*}[latency_spread $after [dict get $subtrees $name pins]] \
                [expr {$slack_before eq "" ? "none" : [format %.3f $slack_before]}] \
                [expr {$slack_after eq "" ? "none" : [format %.3f $slack_after]}]]
        }
        incr kept [dict size $moves]
        set latencies $after
        puts $channel [format "round %d: %d moves kept, %d undone, min %.3f mean %.3f max %.3f skew %.3f ns" \
            $round [dict size $moves] $undone $new_minimum $new_mean $new_maximum \
            [expr {$new_maximum - $new_minimum}]]
        flush $channel
    }
    lassign [latency_spread $latencies] minimum mean maximum
    puts $channel [format "end: min %.3f mean %.3f max %.3f skew %.3f ns, worst setup %.3f ns, worst hold %.3f ns, %d moves kept" \
        $minimum $mean $maximum [expr {$maximum - $minimum}] [worst_slack -max] [worst_slack -min] $kept]
    flush $channel
    return $kept
}
