# =============================================================================
# scan_stitch.tcl -- scan chains stitched by placed location
# =============================================================================
#
# Sourced by flow/5_place.tcl after global placement, with block set. It
# connects every scan flop's SCE to scan_en and strings the flops of each
# clock domain into chains from scan_in[i] to scan_out[i]. It defines
# report_scan_chains, which walks the chains of the database through any
# repair buffers and writes one line per chain.

# Chains of each clock domain, in port order
# The core domain holds about 5,800 flops, the rail domain about 460 and
# the configuration domain about 110.
set scan_domains {
    clk_core 6
    clk_rail 1
    clk_cfg  1
}

# Pins of the kit's scan flops (sg13g2_sdfrbpq_*)
set scan_data_pin   SCD
set scan_enable_pin SCE
set scan_output_pin Q
set scan_clock_pin  CLK

# Synchronizer first stages
# Instances of jp_sync2 (meta, then sync_out) and jp_reset_sync (meta_n,
# then sync_n). Each first stage is followed in its chain by its own second
# stage, so that it feeds no other flop and no chain ends on it.
set first_stage_pattern {\.meta(_n)?\$}
set second_stage_names  {"" sync_out _n sync_n}

# Scan output gates
# Each chain reaches its scan_out through an AND with scan_en. In functional
# mode scan_en is 0, so scan_out stays 0 as the RTL ties it and carries no
# path that would need a functional port budget, which the specification
# does not give.
set scan_out_gate_master sg13g2_and2_1

# Serpentine band height (um)
# About two flop pitches of the core domain, which keeps each step short;
# a chain's bands are rounded to an even count, so that it starts and ends
# on the west edge, where the scan pins are.
set scan_band_height 40.0

# =============================================================================
# Procedures
# =============================================================================

proc scan_is_flop {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# The port at the root of a clock pin, through buffers, inverters and clock
# gates; empty if none.
proc scan_clock_root {iterm} {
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
        set next ""
        foreach pin {A CLK} {
            set input [[$driver getInst] findITerm $pin]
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

# A buffer, delay cell or inverter that repair may put on a chain net
proc scan_is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]
                  || [string match sg13g2_inv_* $master]}]
}

# Scan data pins on a net, through repair buffers
proc scan_data_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[scan_is_flop $inst] && [[$iterm getMTerm] getName] eq $::scan_data_pin} {
                lappend loads $inst
            } elseif {[scan_is_repeater $inst]} {
                set output [$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $loads
}

# Flop centre in um
proc scan_location {inst} {
    set box [$inst getBBox]
    set dbu [[$inst getBlock] getDefUnits]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    return [list $x $y]
}

# A serpentine through the flops: strips along y, one a chain, each in an
# even number of bands run west to east and back. A flop that brings its
# synchronizer second stage along weighs two, so that the strips, and so
# the chains, hold equal counts of flops.
proc scan_order {insts chains band_height weights} {
    set located {}
    foreach inst $insts {
        lappend located [list $inst {*}[scan_location $inst]]
    }
    set located [lsort -real -index 2 $located]
    set total 0
    set cumulative {}
    foreach entry $located {
        set name [[lindex $entry 0] getName]
        incr total [expr {[dict exists $weights $name] ? [dict get $weights $name] : 1}]
        lappend cumulative $total
    }

    # Each strip ends at the flop whose running weight comes nearest its
    # share of the total
    set ends {}
    set index 0
    for {set chain 1} {$chain < $chains} {incr chain} {
        set target [expr {round($chain * $total / double($chains))}]
        while {$index < [llength $cumulative] - 1 && [lindex $cumulative $index] < $target} {
            incr index
        }
        set end $index
        if {$index > 0 && [lindex $cumulative $index] - $target > $target - [lindex $cumulative $index-1]} {
            set end [expr {$index - 1}]
        }
        lappend ends $end
    }
    lappend ends [expr {[llength $located] - 1}]

    set orders {}
    set first  0
    foreach last $ends {
        set strip [lrange $located $first $last]
        set first [expr {$last + 1}]
        set height [expr {[lindex $strip end 2] - [lindex $strip 0 2]}]
        set bands [expr {max(2, 2 * int(round($height / $band_height / 2.0)))}]
        set order {}
        for {set band 0} {$band < $bands} {incr band} {
            set band_first [expr {$band * [llength $strip] / $bands}]
            set band_last  [expr {($band + 1) * [llength $strip] / $bands - 1}]
            set row [lsort -real -index 1 [lrange $strip $band_first $band_last]]
            if {$band % 2} {
                set row [lreverse $row]
            }
            foreach entry $row {
                lappend order [lindex $entry 0]
            }
        }
        lappend orders $order
    }
    return $orders
}

# =============================================================================
# Stitching
# =============================================================================

proc stitch_scan_chains {block} {
    set scan_enable [$block findBTerm scan_en]
    if {$scan_enable eq "NULL"} {
        error "scan_stitch: no scan_en port"
    }
    set scan_enable_net [$scan_enable getNet]

    # Scan flops by clock domain
    set domain_flops [dict create]
    foreach {domain count} $::scan_domains {
        dict set domain_flops $domain {}
    }
    set flop_count 0
    foreach inst [$block getInsts] {
        if {![scan_is_flop $inst]} {
            continue
        }
        incr flop_count
        foreach pin [list $::scan_data_pin $::scan_enable_pin] {
            if {[[$inst findITerm $pin] getNet] ne "NULL"} {
                error "scan_stitch: [$inst getName] $pin is already connected"
            }
        }
        set domain [scan_clock_root [$inst findITerm $::scan_clock_pin]]
        if {![dict exists $domain_flops $domain]} {
            error "scan_stitch: [$inst getName] is clocked from '$domain', which has no chain"
        }
        dict lappend domain_flops $domain $inst
    }

    # Synchronizer pairs: first stage to its second stage
    # The second stage is found by name, since a synchronous clear may sit
    # between the stages.
    set second_of [dict create]
    set is_second [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![scan_is_flop $inst] || ![regexp $::first_stage_pattern $name -> suffix]} {
            continue
        }
        set prefix [string range $name 0 [expr {[string first .meta $name] - 1}]]
        set second "NULL"
        foreach candidate [$block getInsts] {
            if {[scan_is_flop $candidate] && [string match "$prefix.[dict get $::second_stage_names $suffix]\$*" [$candidate getName]]} {
                set second $candidate
            }
        }
        if {$second eq "NULL"} {
            error "scan_stitch: first stage $name has no second stage"
        }
        dict set second_of $name $second
        dict set is_second [$second getName] 1
    }

    # Tie cells off the scan outputs
    # The RTL ties scan_out low, and synthesis put the ports on a tie-low net.
    # A tie cell left with no other load is removed. A tie net with other
    # loads keeps its cell and takes a name of its own.
    set tie_nets {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set port [$block findBTerm "scan_out\[$chain\]"]
        if {$port eq "NULL"} {
            error "scan_stitch: no port scan_out\[$chain\]"
        }
        set net [$port getNet]
        if {$net ne "NULL"} {
            $port disconnect
            if {[lsearch -exact $tie_nets $net] < 0} {
                lappend tie_nets $net
            }
        }
    }
    set removed_ties 0
    set tie_index 0
    foreach net $tie_nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0} {
            foreach iterm [$net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
                incr removed_ties
            }
            odb::dbNet_destroy $net
        } elseif {[string match scan_out* [$net getName]]} {
            while {[$block findNet "scan_tie_low_$tie_index"] ne "NULL"} {
                incr tie_index
            }
            $net rename "scan_tie_low_$tie_index"
        }
    }

    # Chains
    set chain 0
    foreach {domain count} $::scan_domains {
        set insts {}
        foreach inst [dict get $domain_flops $domain] {
            if {![dict exists $is_second [$inst getName]]} {
                lappend insts $inst
            }
        }
        set weights [dict create]
        foreach name [dict keys $second_of] {
            dict set weights $name 2
        }
        foreach order [scan_order $insts $count $::scan_band_height $weights] {
            # Second stages right after their first stages
            set flops {}
            foreach inst $order {
                lappend flops $inst
                if {[dict exists $second_of [$inst getName]]} {
                    lappend flops [dict get $second_of [$inst getName]]
                }
            }

            # Scan data from the port, then from each flop's Q
            set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
            set index 0
            foreach inst $flops {
                [$inst findITerm $::scan_data_pin] connect $net
                [$inst findITerm $::scan_enable_pin] connect $scan_enable_net
                set output [$inst findITerm $::scan_output_pin]
                set net [$output getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "scan_chain_${chain}_$index"]
                    $output connect $net
                }
                incr index
            }

            # Gate from the last flop and scan_en to the port, beside the flop
            set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_gate_master] "scan_out_gate_$chain"]
            [$gate findITerm A] connect $net
            [$gate findITerm B] connect $scan_enable_net
            set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
            [$gate findITerm X] connect $port_net
            [$block findBTerm "scan_out\[$chain\]"] connect $port_net
            lassign [[lindex $flops end] getLocation] x y
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
            incr chain
        }
    }
    if {$chain != 8} {
        error "scan_stitch: $chain chains, the ports serve 8"
    }

    # Supplies of the output gates; the stage's legal placement places them
    global_connect
    puts "scan_stitch: $flop_count flops in $chain chains, [dict size $second_of] synchronizer pairs kept together, $chain output gates added, $removed_ties tie cells removed"
}

# =============================================================================
# Report
# =============================================================================

# One line per chain: length, domain, first and last flop, and the chain's
# length along the placement (sum of x and y steps from flop to flop).
proc report_scan_chains {block file_name} {
    set report [open $file_name w]
    puts $report "Scan chains from scan_in\[i\] to scan_out\[i\], in shift order"
    puts $report ""
    puts $report [format "%-5s %-9s %6s %10s  %-44s %s" chain domain flops "path (um)" "first flop" "last flop"]
    set total 0
    for {set chain 0} {$chain < 8} {incr chain} {
        set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops  {}
        set seen   [dict create]
        while {$net ne "NULL"} {
            set loads [scan_data_loads $net]
            if {[llength $loads] != 1 || [dict exists $seen [[lindex $loads 0] getName]]} {
                break
            }
            set inst [lindex $loads 0]
            dict set seen [$inst getName] 1
            lappend flops $inst
            set net [[$inst findITerm $::scan_output_pin] getNet]
        }
        set path 0.0
        set previous ""
        foreach inst $flops {
            set here [scan_location $inst]
            if {$previous ne ""} {
                set path [expr {$path + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
            }
            set previous $here
        }
        set domain [expr {[llength $flops] ? [scan_clock_root [[lindex $flops 0] findITerm $::scan_clock_pin]] : ""}]
        puts $report [format "%-5d %-9s %6d %10.0f  %-44s %s" $chain $domain [llength $flops] $path \
            [expr {[llength $flops] ? [[lindex $flops 0] getName] : "-"}] \
            [expr {[llength $flops] ? [[lindex $flops end] getName] : "-"}]]
        incr total [llength $flops]
    }
    puts $report ""
    puts $report "flops in chains $total"
    close $report
}
