# =============================================================================
# tap_slack.tcl -- slack and cost of the CLIP change's taps and splices
# =============================================================================

# Run from the repository root:
#   openroad -exit -no_init -threads 4 scripts/tap_slack.tcl
# Environment, each with a default: LIST (change list), IN (the kit-update
# ECO database, each corner's SPEF beside it as NAME.CORNER.spef),
# LIBERTY_DIR (the kit update's cell Liberty), OUT (the table).
# For every net that the change list taps and every D pin that it splices,
# the table gives the worst setup slack at the kit update's slow corner,
# the worst hold slack at its fast corner, the new wire's length, the cost
# of the tap or splice at that length (specification, section 10.3, by
# scripts/tap_cost.py) and the setup margin left after the cost and the
# repair stage's 0.20 ns margin. A tapped net's slack is its driver pin's
# (every path through the driver); a splice's is the D pin's. Sign-off
# times one corner at a time, so each corner runs in a child OpenROAD
# process of this script (CORNER set). Stops on a line of the list it
# cannot read, a net, pin or slack it cannot find, or a corner file that
# is missing.

source flow/settings.tcl

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set list_file   [env_or LIST eco/clip_change_list.txt]
set db_file     [env_or IN build/jargeau_pwm/eco/10_eco.odb]
set liberty_dir [env_or LIBERTY_DIR build/jargeau_pwm/kit_update]
set out_file    [env_or OUT build/jargeau_pwm/meco/reports/tap_slack.txt]
set work_dir    [file rootname $out_file]

# Corners of the kit update: setup at the slow one, hold at the fast one
set setup_corner slow_1p08V_125C
set hold_corner  fast_1p32V_m40C

# Margins of the specification, section 10.3: the repair stage's setup
# margin against extraction, and the slack a spliced net needs at least
# (the splice budget of 1.0 ns and that margin)
set setup_margin_ns     $repair_setup_margin_ns
set splice_min_slack_ns 1.2

# Drivers with loads and without parasitics allowed in a corner's SPEF
set unannotated_limit 0

# =============================================================================
# Child process: the slack of each requested pin at one corner
# =============================================================================

proc corner_slacks {corner request_file result_file} {
    global db_file liberty_dir stdcell_lib sram_libs corners sdc_file unannotated_limit
    read_db $db_file

    set library ""
    foreach name $corners {
        if {[string match *_$corner.lib $stdcell_lib($name)]} {
            set library $name
        }
    }
    if {$library eq ""} {
        error "tap_slack.tcl: no cell Liberty of corner $corner in flow/settings.tcl"
    }
    set cell_liberty $liberty_dir/[file tail $stdcell_lib($library)]
    set spef_file [file rootname $db_file].$corner.spef
    foreach file [list $cell_liberty $spef_file] {
        if {![file exists $file]} {
            error "tap_slack.tcl: missing file $file"
        }
    }

    # One corner per process, as sign-off times it
    define_corners $corner
    read_liberty $cell_liberty
    foreach sram_lib $sram_libs($library) {
        read_liberty $sram_lib
    }
    read_spef $spef_file

    # A driver with loads and without parasitics means a SPEF of another
    # database; the spare cells' outputs have no net and no load.
    sta::with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "tap_slack.tcl: no annotation count in: $annotation"
    }
    set loaded 0
    set listed [lrange [split [string trim $annotation] \n] 1 $unannotated]
    foreach line $listed {
        set pin [get_pins -quiet [string trim $line]]
        if {[llength $pin] != 1} {
            continue
        }
        set db_net [[sta::sta_to_db_pin $pin] getNet]
        if {$db_net ne "NULL"} {
            foreach iterm [$db_net getITerms] {
                incr loaded [$iterm isInputSignal]
            }
        }
    }
    if {$loaded > $unannotated_limit} {
        error "tap_slack.tcl: $loaded loads on drivers without parasitics in $spef_file"
    }

    set ::SIGNOFF_MODE func
    set ::clock_tree_built 1
    read_sdc $sdc_file

    set block [ord::get_db_block]
    set requests [open $request_file]
    set results [open $result_file w]
    puts $results "# corner $corner, functional mode, $cell_liberty, $spef_file"
    foreach line [split [read $requests] \n] {
        if {$line eq ""} {
            continue
        }
        if {![regexp {^(\S+) (\S+) (\w+)$} $line -> key instance pin_name]} {
            error "tap_slack.tcl: request not understood: $line"
        }
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} {
            error "tap_slack.tcl: instance $instance not in $db_file"
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "tap_slack.tcl: no pin $pin_name on $instance"
        }
        set pin [sta::find_pin "$instance/$pin_name"]
        if {$pin eq "NULL" || $pin eq "" || [sta::sta_to_db_pin $pin] ne $iterm} {
            error "tap_slack.tcl: timing pin $instance/$pin_name not found"
        }
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        puts $results "$key $setup $hold"
    }
    close $requests
    close $results
}

if {[info exists ::env(CORNER)]} {
    corner_slacks $::env(CORNER) $::env(REQUESTS) $::env(RESULTS)
    exit 0
}

# =============================================================================
# Parent process: taps, splices and wire lengths
# =============================================================================

foreach file [list $list_file $db_file] {
    if {![file exists $file]} {
        error "tap_slack.tcl: missing file $file"
    }
}
file mkdir $work_dir
read_db $db_file
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc pin_xy {iterm} {
    global dbu
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        error "tap_slack.tcl: no position of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc find_iterm {instance pin} {
    global block
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "tap_slack.tcl: instance $instance not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "tap_slack.tcl: no pin $pin on $instance"
    }
    return $iterm
}

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "tap_slack.tcl: net $name not in the database"
    }
    return $net
}

proc net_driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        error "tap_slack.tcl: net [$net getName] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

# Wire that joins new pins to a tree of old pins, um: each new pin in turn
# joins the nearest pin of the tree (Manhattan), as in a spanning tree
proc added_wire {old_points new_points} {
    set tree $old_points
    set rest $new_points
    set total 0.0
    while {[llength $rest] > 0} {
        set best ""
        set index 0
        foreach point $rest {
            foreach joined $tree {
                set distance [expr {abs([lindex $point 0] - [lindex $joined 0]) + abs([lindex $point 1] - [lindex $joined 1])}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $index]
                }
            }
            incr index
        }
        lassign $best distance index
        set total [expr {$total + $distance}]
        lappend tree [lindex $rest $index]
        set rest [lreplace $rest $index $index]
    }
    return $total
}

# Change list
set taps [dict create]
set splices {}
set new_lengths [dict create]
set channel [open $list_file]
set number 0
foreach line [split [read $channel] \n] {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^connect (\S+) (\w+) (\S+)$} $line -> instance pin net]} {
        if {![string match clip_* $net] && ![[find_iterm $instance $pin] isOutputSignal]} {
            dict lappend taps $net [list $instance $pin]
        }
    } elseif {[regexp {^splice (\S+) (\w+) (\S+) (\S+)$} $line -> instance pin old new]} {
        lappend splices [list $instance $pin $old $new]
    } elseif {[regexp {^net (\S+) (\S+) (\w+) ([0-9.]+)$} $line -> net driver pin length]} {
        dict set new_lengths $net $length
    } else {
        close $channel
        error "tap_slack.tcl: $list_file:$number: line not understood: $line"
    }
}
close $channel
# A first trial's list has no splice; every list has taps.
if {[dict size $taps] == 0} {
    error "tap_slack.tcl: $list_file names no tap"
}

# Each item: key, kind, name, driver instance and pin, timed instance and
# pin, first wire, second wire (splices)
set items {}
set spare_driven {}
set spliced_old {}
foreach splice $splices {
    lappend spliced_old [lindex $splice 2]
}
dict for {net_name loads} $taps {
    if {$net_name in $spliced_old} {
        continue
    }
    set net [find_net $net_name]
    set driver [net_driver $net]
    set driver_inst [[$driver getInst] getName]
    # A spare flop's Q net is new logic: timed with the change, not here.
    if {[string match spare_* $driver_inst]} {
        lappend spare_driven $net_name
        continue
    }
    set old_points {}
    foreach iterm [$net getITerms] {
        lappend old_points [pin_xy $iterm]
    }
    set new_points {}
    foreach load $loads {
        lappend new_points [pin_xy [find_iterm {*}$load]]
    }
    set driver_pin [[$driver getMTerm] getName]
    lappend items [list tap[llength $items] tap $net_name $driver_inst $driver_pin \
        $driver_inst $driver_pin [added_wire $old_points $new_points] 0]
}
foreach splice $splices {
    lassign $splice instance pin old new
    set flop_iterm [find_iterm $instance $pin]
    set old_net [find_net $old]
    if {[$flop_iterm getNet] ne $old_net} {
        error "tap_slack.tcl: $instance/$pin is not on $old"
    }
    if {![dict exists $new_lengths $new]} {
        error "tap_slack.tcl: no net line for $new"
    }
    if {![dict exists $taps $old]} {
        error "tap_slack.tcl: $old feeds no spare of the list"
    }
    set driver [net_driver $old_net]
    # The old net loses the flop's D pin and gains the spare's input.
    set old_points {}
    foreach iterm [$old_net getITerms] {
        if {$iterm ne $flop_iterm} {
            lappend old_points [pin_xy $iterm]
        }
    }
    set new_points {}
    foreach load [dict get $taps $old] {
        lappend new_points [pin_xy [find_iterm {*}$load]]
    }
    lappend items [list splice[llength $items] splice "$instance/$pin" [[$driver getInst] getName] \
        [[$driver getMTerm] getName] $instance $pin [added_wire $old_points $new_points] \
        [dict get $new_lengths $new]]
}

# =============================================================================
# Cost and slack
# =============================================================================

set requests {}
foreach item $items {
    lassign $item key kind name driver_inst driver_pin timed_inst timed_pin first second
    if {$kind eq "tap"} {
        lappend requests "tap $key $first"
    } else {
        lappend requests "splice $key $first $second"
    }
}
set cost_text [exec python3 scripts/tap_cost.py << [join $requests \n]]
set costs [dict create]
foreach line [split [string trim $cost_text] \n] {
    if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> key cost]} {
        error "tap_slack.tcl: cost line not understood: $line"
    }
    dict set costs $key $cost
}

set request_file $work_dir/pins.txt
set channel [open $request_file w]
foreach item $items {
    lassign $item key kind name driver_inst driver_pin timed_inst timed_pin
    puts $channel "$key $timed_inst $timed_pin"
}
close $channel

set slacks [dict create]
foreach corner [list $setup_corner $hold_corner] {
    set result_file $work_dir/$corner.txt
    file delete -force $result_file
    set ::env(CORNER) $corner
    set ::env(REQUESTS) $request_file
    set ::env(RESULTS) $result_file
    exec openroad -exit -no_init -threads $threads [info script] > $work_dir/$corner.log 2>@1
    unset ::env(CORNER) ::env(REQUESTS) ::env(RESULTS)
    if {![file exists $result_file]} {
        error "tap_slack.tcl: corner $corner wrote no $result_file (log $work_dir/$corner.log)"
    }
    set channel [open $result_file]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {![regexp {^(\S+) (\S+) (\S+)$} $line -> key setup hold]} {
            error "tap_slack.tcl: $result_file: line not understood: $line"
        }
        dict set slacks $corner $key [list $setup $hold]
    }
    close $channel
}

# Slack as a number in ns, or "none" where no path is timed
proc slack_value {text} {
    if {[string is double -strict $text] && abs($text) < 1e20} {
        return [format %.3f $text]
    }
    if {[string match -nocase *inf* $text] || ([string is double -strict $text] && abs($text) >= 1e20)} {
        return none
    }
    error "tap_slack.tcl: slack '$text' not understood"
}

# =============================================================================
# Table
# =============================================================================

file mkdir [file dirname $out_file]
set channel [open $out_file w]
puts $channel "# Slack of the nets that the CLIP change taps and of the D pins it splices"
puts $channel "# list $list_file, database $db_file, functional mode"
puts $channel "# setup at $setup_corner and hold at $hold_corner, one corner a process, Liberty of $liberty_dir"
puts $channel "# wire: new wire in um (splice: old driver to spare / spare to the D pin)"
puts $channel "# cost: specification, section 10.3, kit update's wire, slow corner, worst pair"
puts $channel "# margin = setup - cost - $setup_margin_ns ns; a splice also needs $splice_min_slack_ns ns of setup slack"
puts $channel [format "%-7s %-48s %-44s %13s %8s %8s %6s %8s  %s" kind net_or_pin driver \
    wire_um setup_ns hold_ns cost margin verdict]
set failed 0
set worst_margin ""
foreach item $items {
    lassign $item key kind name driver_inst driver_pin timed_inst timed_pin first second
    set setup [slack_value [lindex [dict get $slacks $setup_corner $key] 0]]
    set hold [slack_value [lindex [dict get $slacks $hold_corner $key] 1]]
    set cost [dict get $costs $key]
    if {$kind eq "tap"} {
        set wire [format %.0f $first]
    } else {
        set wire [format "%.0f/%.0f" $first $second]
    }
    if {$setup eq "none"} {
        set margin none
        set verdict "fits (no timed path)"
    } else {
        set margin [format %.3f [expr {$setup - $cost - $setup_margin_ns}]]
        set fits [expr {$margin >= 0.0}]
        if {$kind eq "splice" && $setup < $splice_min_slack_ns} {
            set fits 0
        }
        set verdict [expr {$fits ? "fits" : "DOES NOT FIT"}]
        if {!$fits} {
            incr failed
        }
        if {$worst_margin eq "" || $margin < $worst_margin} {
            set worst_margin $margin
        }
    }
    puts $channel [format "%-7s %-48s %-44s %13s %8s %8s %6.3f %8s  %s" $kind $name \
        $driver_inst/$driver_pin $wire $setup $hold $cost $margin $verdict]
}
puts $channel "# [llength $items] items, $failed do not fit, worst margin $worst_margin ns"
if {[llength $spare_driven] > 0} {
    puts $channel "# not timed here: [llength $spare_driven] nets driven by spare flops (new logic): [join $spare_driven { }]"
}
close $channel
puts "tap_slack.tcl: $out_file: [llength $items] items, $failed do not fit, worst margin $worst_margin ns"
