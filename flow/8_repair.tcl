# =============================================================================
# 8_repair.tcl -- timing repair on extracted parasitics, reroute
# =============================================================================

source flow/settings.tcl
read_db $::env(IN)
source flow/corners.tcl
source flow/electrical.tcl
source flow/clock_balance.tcl
source flow/antenna.tcl
source scripts/utilization.tcl
source scripts/banned_cells.tcl
source scripts/clock_report.tcl

set block       [ord::get_db_block]
set dbu         [$block getDefUnits]

# Centre of a box in um, where a new buffer is put
proc box_centre_um {box} {
    global dbu
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set report_dir  [file dirname $::env(OUT)]/reports
set base        [file rootname $::env(OUT)]
file mkdir $report_dir
set stage_start [clock seconds]

set_dont_use $kit_dont_use

set bottom_layer Metal2
set top_layer    Metal5
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

# The clock balance chains stay as built
set balance_buffers [get_cells -quiet *_balance_*]
set_dont_touch $balance_buffers

# Times of the steps
set step_times {}
proc step_done {name} {
    global step_times stage_start
    lappend step_times $name [expr {[clock seconds] - $stage_start}]
}

proc slack_summary {channel title} {
    puts $channel $title
    foreach {corner check} {slow_1p08V_125C max slow_1p08V_125C min
                            fast_1p32V_m40C max fast_1p32V_m40C min} {
        puts $channel [format "  %-16s %-5s worst %8.3f ns  total %9.3f ns" $corner \
            [dict get {max setup min hold} $check] \
            [worst_slack -corner $corner -$check] [total_negative_slack -corner $corner -$check]]
    }
    flush $channel
}
set timing [open $report_dir/8_repair_timing.rpt w]

# =============================================================================
# Extracted timing of the routed block
# =============================================================================

# Estimates at global route read differently from extraction on this
# block, and sign-off times the extracted wires, so the last repair works
# from the same extraction as the final stage. Extraction runs in a child
# session: in this one it changed the router's patches into diagonal wires,
# which the detailed router below then refused (DRT-1010).
set extract_script $report_dir/8_repair_extract.tcl
set channel [open $extract_script w]
puts $channel "source flow/settings.tcl"
puts $channel "read_db $::env(IN)"
puts $channel "source flow/corners.tcl"
puts $channel "read_extracted_parasitics $base"
close $channel
exec openroad -exit -no_init -threads $threads $extract_script > $report_dir/8_repair_extract.log 2>@1

# Parasitics that match the netlist
# Each net's pins and their places at extraction. A later read of the
# extraction leaves out every net whose pins changed since, which OpenSTA
# would time on the RC tree of other pins (STA-1651), and estimates those
# nets from placement instead. A resized cell keeps its nets' wires, so
# the master is not part of a net's pins here.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
    }
    return [lsort $pins]
}
set extracted_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set extracted_pins [$net getName] [net_pins $net]
    }
}

# The unscaled SPEF without the D_NET sections of the named nets, a dict
# of database names. The SPEF escapes dots and brackets that the database
# may or may not escape, so names are compared without their escapes.
proc spef_without {spef_in spef_out names} {
    set plain_names [dict create]
    dict for {name -} $names {
        dict set plain_names [string map {\\ {}} $name] 1
    }
    set channel [open $spef_in]
    set text [read $channel]
    close $channel
    set first [string first "\n*D_NET " $text]
    if {$first < 0} {
        error "spef_without: $spef_in has no *D_NET section"
    }
    set header [string range $text 0 $first]
    set index_names [dict create]
    foreach {- index name} [regexp -all -line -inline {^\*(\d+) (\S+)$} $header] {
        dict set index_names $index [string map {\\ {}} $name]
    }
    set out [open $spef_out w]
    puts -nonewline $out $header
    set dropped 0
    set position [expr {$first + 1}]
    while {$position >= 0} {
        set end [string first "\n*END\n" $text $position]
        if {$end < 0 || ![regexp {^\*D_NET \*(\d+)} \
                [string range $text $position [expr {$position + 40}]] -> index]} {
            error "spef_without: unparsed D_NET section at character $position of $spef_in"
        }
        set next [expr {$end + 6}]
        if {[dict exists $plain_names [dict get $index_names $index]]} {
            incr dropped
        } else {
            puts -nonewline $out [string range $text $position [expr {$next - 1}]]
        }
        set position [string first "*D_NET " $text $next]
    }
    close $out
    return $dropped
}

# Reads the extraction for every net whose pins are those it was extracted
# with. The rest are estimated from placement once the stage has made its
# placement estimate for the second repair pass below, and have no wire
# before that, as any net that repair builds. The estimator is not started
# earlier: once started it tracks every later edit, and the balance step's
# resizes then left it with pending nets, so repair_design stopped with
# EST-0104 (inconsistent parasitics state) on run P19's first repair stage.
# OpenSTA's STA-1651 warnings are counted; past its message limit of 1,000
# the count is a lower bound.
set spef_reads           0
set spef_pin_warnings    0
set spef_warning_limit   0
set spef_estimated_nets  0
set placement_estimated  0
proc read_matching_parasitics {} {
    global block base extracted_pins corner_table
    global spef_reads spef_pin_warnings spef_warning_limit spef_estimated_nets placement_estimated
    set changed [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $extracted_pins $name] || [dict get $extracted_pins $name] ne [net_pins $net]} {
            dict set changed $name 1
        }
    }
    set spef_base $base
    if {[dict size $changed]} {
        set spef_base ${base}_matched
        spef_without $base.spef $spef_base.spef $changed
        set channel [open $spef_base.spef]
        set spef [read $channel]
        close $channel
        foreach {corner library scale} $corner_table {
            set channel [open $spef_base.$corner.spef w]
            puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
            close $channel
        }
    }
    utl::teeStringBegin
    read_corner_parasitics $spef_base
    set messages [utl::teeStringEnd]
    incr spef_reads
    incr spef_pin_warnings [regexp -all -line {^\[WARNING STA-1651\] .* not connected to net } $messages]
    if {[regexp {STA-1651\] message limit} $messages]} {
        set spef_warning_limit 1
    }
    # The estimator needs the stage's full placement estimate before it
    # estimates single nets; without it, it stopped with a segmentation
    # fault.
    set spef_estimated_nets 0
    if {$placement_estimated} {
        dict for {name -} $changed {
            est::estimate_parasitic_net [get_nets $name]
        }
        set spef_estimated_nets [dict size $changed]
    }
    return [dict size $changed]
}
read_matching_parasitics
set ::clock_tree_built 1
read_mode_constraints func
slack_summary $timing "extracted, before repair"
# Electrical limits are counted and repaired in the flow mode. The
# functional mode holds scan_en at 0, so its nets go unchecked there: on
# run P10 a sg13g2_buf_1 of the scan-enable tree drove 334.7 fF (limit
# 300 fF), which only sign-off's shift mode reported.
# Fanout is left out of the counts: its checker crashed here on the
# routed block (sta::CheckFanouts).
read_mode_constraints flow
set electrical_before [list \
    slew        [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
step_done "extraction"

# =============================================================================
# Connectivity before repair
# =============================================================================

# Each net's pins with their cells' masters and places. A net whose
# signature changes in repair loses its wires and is routed again.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set signatures [$net getName] [net_signature $net]
}

# =============================================================================
# Repair
# =============================================================================

# Margins against sign-off's own extraction, with their reasons in
# flow/settings.tcl
set setup_margin           $repair_setup_margin_ns
set hold_margin            $repair_hold_margin_ns
set shift_hold_margin      $repair_shift_hold_margin_ns
set slew_margin_pct        $repair_slew_margin_pct
set capacitance_margin_pct $repair_capacitance_margin_pct
remove_fillers
global_route -start_incremental

read_mode_constraints func

# Clock pins over the slew limit
# Sign-off limits a register's clock-pin slew to 150 ps at the typical
# corner. On run P5 two registers in the half-band channel read 158 ps
# there (198 ps at the slow corner), fed across the bottom history row by
# one long leaf net. The pin's slew here is the worst over the loaded
# corners, the slow one; the limit is the typical limit times 1.25, that
# net's ratio of slow to typical slew, less 10%.
# A net with a register clock pin over clock_slew_limit first gets its
# driver sized up in place, which keeps the tree's levels. Only where the
# larger driver still leaves a pin over the limit does a buffer go beside
# those pins: on run P8 such buffers added a level of 0.13 ns to 0.24 ns
# that no step rebalances (runs/clock_tree.rst, section 10.3). Each pin's
# slew and clock arrival, before and after, go to the clock slew report.
set clock_slew_limit  0.17
set clock_slew_sizes  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_slew_buffer sg13g2_buf_8

proc slow_clock_pins {limit} {
    set found [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        if {[clock_pin_slew $pin] > $limit} {
            dict lappend found [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    return $found
}
proc clock_pin_figures {pins} {
    set figures {}
    foreach pin $pins {
        lappend figures [get_full_name $pin] [clock_pin_slew $pin] [get_property $pin arrival_max_rise]
    }
    return $figures
}

set clock_slew_log [open $report_dir/8_repair_clock_slew.rpt w]
puts $clock_slew_log "clock pins over $clock_slew_limit ns of slew, slow corner, extraction"
puts $clock_slew_log "before: extraction; after: extraction read again after sizing, which keeps the"
puts $clock_slew_log "resized nets' wires; a net split by a clock slew buffer has no wire here"
puts $clock_slew_log [format "%-60s %8s %8s %8s %8s  %s" pin "slew" "arrival" "slew" "arrival" step]
set slow_pins [slow_clock_pins $clock_slew_limit]
set before [dict create]
dict for {net_name pins} $slow_pins {
    dict set before $net_name [clock_pin_figures $pins]
}
set sized_drivers [dict create]
dict for {net_name pins} $slow_pins {
    set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set inst   [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    set size   [lsearch -exact $clock_slew_sizes $master]
    if {$size < 0 || $size == [llength $clock_slew_sizes] - 1} {
        continue
    }
    set larger [lindex $clock_slew_sizes [expr {$size + 1}]]
    if {![$inst swapMaster [[ord::get_db] findMaster $larger]]} {
        error "clock slew: [$inst getName] not resized to $larger"
    }
    dict set sized_drivers $net_name "$master to $larger"
}
# The timer drops the parasitics of the nets on a resized cell; the
# extraction is read again, so that the check below and the figures after
# sizing include those nets' wires.
read_matching_parasitics
set clock_slew_buffers 0
set still_slow [slow_clock_pins $clock_slew_limit]
dict for {net_name pins} $still_slow {
    set x_sum 0.0
    set y_sum 0.0
    foreach pin $pins {
        lassign [box_centre_um [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    set location [list [expr {$x_sum / [llength $pins]}] [expr {$y_sum / [llength $pins]}]]
    incr clock_slew_buffers
    insert_buffer -net $net_name -load_pins $pins -buffer_cell $clock_slew_buffer \
        -location $location -buffer_name clock_slew_buffer_$clock_slew_buffers \
        -net_name clock_slew_net_$clock_slew_buffers
}
# Nets split by a clock slew buffer have no extracted wire; the read
# leaves them out of the extraction, so that no pin is timed on another
# net's RC tree.
if {$clock_slew_buffers > 0} {
    read_matching_parasitics
}
dict for {net_name pins} $slow_pins {
    set steps {}
    if {[dict exists $sized_drivers $net_name]} {
        lappend steps "driver [dict get $sized_drivers $net_name]"
    }
    if {[dict exists $still_slow $net_name]} {
        lappend steps "a $clock_slew_buffer at the pins"
    }
    set step [expr {[llength $steps] ? [join $steps ", then "] : "none"}]
    foreach {pin_name slew arrival} [dict get $before $net_name] {
        set pin [get_pins $pin_name]
        puts $clock_slew_log [format "%-60s %8.3f %8.3f %8.3f %8.3f  %s" $pin_name $slew $arrival \
            [clock_pin_slew $pin] [get_property $pin arrival_max_rise] $step]
    }
}
puts $clock_slew_log "clock drivers sized up: [dict size $sized_drivers], clock slew buffers added: $clock_slew_buffers"
close $clock_slew_log
puts $timing [format "%-34s %d" "clock drivers sized up for slew" [dict size $sized_drivers]]
puts $timing [format "%-34s %d" "clock slew buffers added" $clock_slew_buffers]

# Clock balance on the extraction
# The tree stage balanced clk_core on placement estimates. On run P15's
# extraction its registers spread over 0.411 ns (goal 0.30 ns): the
# multiply gate's 50 registers arrive 0.15 ns before the mean, since the
# trim's step of a whole buffer overshot there, and the half-band gate's
# subtrees up to 0.26 ns after it, where routing took their nets around the
# history SRAMs at up to 2.3 times their span (runs/clock_tree.rst, section
# 11.2). Sizing the buffers above a late or early group of registers by
# one step at a time moves it by 0.02 ns to 0.10 ns without a new level.
set balance_clock       clk_core
set balance_corner      slow_1p08V_125C
set balance_bound_ns    0.06
set balance_sizes       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set balance_rounds      8
set balance_log [open $report_dir/8_repair_clock_balance.rpt w]
set balance_moves [balance_clock_tree $balance_clock $balance_corner $balance_bound_ns \
    $clock_slew_limit $balance_sizes $balance_rounds read_matching_parasitics $balance_log]
close $balance_log
puts $timing [format "%-34s %d" "clock buffers sized for balance" $balance_moves]
step_done "clock balance"

# Clock power recovery on the extraction
# On run P20 the frozen block's clock drew 11.928 mW against the goal of
# 11.9 mW. One step down from sg13g2_buf_8 to buf_4 saves about 6.6 uW at
# the typical corner on the workload (Liberty internal energy of 0.080 pJ
# against 0.038 pJ a cycle, and 4.9 fF less input load above), and from
# buf_16 to buf_8 about 12 uW. The step sizes down the buffers above
# registers that lie at least recovery_guard_ns before the latest one, so
# the skew does not grow, and keeps every path from those registers at
# recovery_setup_floor_ns of setup slack, which leaves the kit-update ECO
# its margin (run P20: +0.352 ns frozen, +0.218 ns after the ECO). Hold
# repair below mends the hold paths into the later registers.
set recovery_guard_ns       0.02
set recovery_setup_floor_ns 0.30
set recovery_rounds         6
set recovery_log [open $report_dir/8_repair_clock_power.rpt w]
set recovery_moves [recover_clock_power $balance_clock $balance_corner $balance_sizes \
    $clock_slew_limit $recovery_guard_ns $recovery_setup_floor_ns $recovery_rounds \
    read_matching_parasitics $recovery_log]
close $recovery_log
puts $timing [format "%-34s %d" "clock buffers sized for power" $recovery_moves]
step_done "clock power recovery"

# Electrical repair, one pass, on the extraction for the nets whose pins it
# holds and the placement estimate for the rest
# The estimator starts here, after the balance step's resizes (see
# read_matching_parasitics), and estimates each net that repair builds as
# it builds it. Until run P19 a first pass ran before the estimator
# started, so that its repeaters drove no wire in its model (EST-0027), and
# a second pass judged every net on the placement estimate alone. On run
# P19 the path from u_halfband.burst_active to u_halfband.coef_addr[0] kept
# four sg13g2_buf_1 repeaters from those passes, each 170 um to 300 um
# (Manhattan, between cell origins) from its driver and from its load; the
# path read +0.367 ns in this stage's model and +0.038 ns on the final
# extraction. On run P6's routed block such a repeater drove about 900 um
# to two SRAM inputs (1.34 ns of slew, limit 0.595 ns). The placement
# estimate matches extraction's wire capacitance in the aggregate (0.99,
# runs/correlation.rst). The extraction is read again after repair, since
# the timer drops the parasitics of each net on a resized cell.
estimate_parasitics -placement
set placement_estimated 1
read_matching_parasitics
read_mode_constraints flow
repair_design -slew_margin $slew_margin_pct -cap_margin $capacitance_margin_pct \
    -max_wire_length $max_wire_length_um
read_matching_parasitics
read_mode_constraints flow

# Electrical violations that repair_design left
# On run P6, when repair_design estimated the nets that it built without
# wire parasitics (EST-0027), it left a 197 um net around the bottom
# history row (2.72 ns of slew, limit 2.51 ns), an SRAM mask input behind a
# delay cell and an SRAM output at 66 fF (limit 64 fF). Each net with a pin
# near or over the slew or capacitance limit on the extracted parasitics gets a
# strong buffer beside its driver, which then drives the whole wire.
# The nets are those with a pin within the repair margins of its limit
# (flow/electrical.tcl), as repair_design works to.
set electrical_buffer sg13g2_buf_8
set near_limit_nets [electrical_nets $slew_margin_pct $capacitance_margin_pct]
set electrical_buffers 0
dict for {net_name net} $near_limit_nets {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set location [box_centre_um [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getBBox]]
    incr electrical_buffers
    insert_buffer -net $net_name -buffer_cell $electrical_buffer -location $location \
        -buffer_name electrical_buffer_$electrical_buffers -net_name electrical_net_$electrical_buffers
}
puts $timing [format "%-34s %d" "electrical buffers added" $electrical_buffers]

# Hold in the flow mode, which leaves scan_en and scan_mode free, and in the
# shift mode, which times the reset ports into the reset synchronizers at
# the shift clock; then setup and hold in the functional mode. The flow
# mode's constraints are those read with the extraction above.
if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}

# The shift mode gets a larger margin for the scan paths.
read_mode_constraints shift
if {[worst_slack -min] < $shift_hold_margin} {
    repair_timing -hold -hold_margin $shift_hold_margin
}

# Reset ports into their synchronizers
# In shift mode each reset port reaches the first stage of its domain's
# reset synchronizer through the port buffer alone. Hold repair leaves
# these paths: on run P6 it had them at -0.040 ns (rst_cfg_n, rst_rail_n)
# on its own extraction after its last round, and sign-off read -0.018 ns.
# Each first stage gets delay cells by name ahead of its D pin until the
# pin's hold slack reaches the margin; one sg13g2_dlygate4sd3_1 adds about
# 0.23 ns there at the fast corner. The core period leaves these paths
# over 4 ns of setup slack.
set reset_hold_margin 0.10
set reset_delay_cell  sg13g2_dlygate4sd3_1
set reset_delay_limit 3
set reset_delays      0
foreach pin [get_pins *_reset_sync.meta_n*/D] {
    set location [box_centre_um [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]]
    for {set count 0} {$count < $reset_delay_limit} {incr count} {
        set slack [get_property $pin slack_min]
        if {$slack >= $reset_hold_margin} {
            break
        }
        incr reset_delays
        insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
            -buffer_cell $reset_delay_cell -location $location \
            -buffer_name reset_hold_delay_$reset_delays -net_name reset_hold_net_$reset_delays
    }
    puts $timing [format "%-34s %s %.3f ns" "reset synchronizer hold, shift" \
        [get_full_name $pin] [get_property $pin slack_min]]
}
puts $timing [format "%-34s %d" "reset hold delay cells added" $reset_delays]

read_mode_constraints func
if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose
step_done "repair"

# Extraction stands for the nets that repair left alone, the resizer's
# estimates for the rest
slack_summary $timing "after repair"
read_mode_constraints flow
set electrical_after [list \
    slew        [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]

# =============================================================================
# Reroute
# =============================================================================

# Wires of changed nets
set changed_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed_nets
}
global_route -end_incremental -congestion_report_file $report_dir/8_repair_congestion.rpt

# Fill again before detailed routing
filler_placement $fill_cells
unset_dont_touch $balance_buffers
global_connect
check_placement -verbose

detailed_route \
    -output_drc $report_dir/8_repair_drc.rpt \
    -verbose 1
step_done "detailed route"

# Antennas of the rerouted wires
# Run P5 kept three nets over the ratio after the routing stage's last
# round, which was not checked again, and one round on run P6's routed
# block left 2 of 45. Rounds go on until none is left, at most
# antenna_rounds.
set diode_cell     sg13g2_antennanp
set antenna_rounds 3
set antenna_counts [repair_antenna_rounds $diode_cell $antenna_rounds \
    $report_dir/8_repair_antenna.rpt [list detailed_route -output_drc $report_dir/8_repair_drc.rpt -verbose 1]]
puts $timing [format "%-34s %d" "antenna nets before repair" [lindex $antenna_counts 0]]
set round 0
foreach count [lrange $antenna_counts 1 end] {
    incr round
    puts $timing [format "%-34s %d" "antenna nets after round $round" $count]
}
step_done "antennas"

write_db $::env(OUT)

# =============================================================================
# Reports
# =============================================================================

# Router markers
set markers 0
if {[file exists $report_dir/8_repair_drc.rpt]} {
    set channel [open $report_dir/8_repair_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match violation* $line]} {
            incr markers
        }
    }
    close $channel
}

set unbuffered_ports {}
foreach bterm [ports_without_buffer] {
    lappend unbuffered_ports [$bterm getName]
}

puts $timing ""
if {$spef_warning_limit} {
    set spef_warnings "at least $spef_pin_warnings (message limit reached)"
} else {
    set spef_warnings $spef_pin_warnings
}
puts $timing [format "%-34s %s in %d reads of the extraction" "SPEF pins off their net (STA-1651)" \
    $spef_warnings $spef_reads]
puts $timing [format "%-34s %d" "nets estimated at the last read" $spef_estimated_nets]
puts $timing [format "%-34s %d %s" "ports without buffer" [llength $unbuffered_ports] $unbuffered_ports]
puts $timing [format "%-34s %s" "electrical violations before" $electrical_before]
puts $timing [format "%-34s %s" "electrical violations after" $electrical_after]
puts $timing [format "%-34s %d" "nets rerouted" $changed_nets]
puts $timing [format "%-34s %d" "router markers" $markers]
puts $timing [format "%-34s %d s at %d threads" "stage run time" \
    [expr {[clock seconds] - $stage_start}] $threads]
foreach {name seconds} $step_times {
    puts $timing [format "  %-32s %6d s" "$name done at" $seconds]
}
close $timing

set channel [open $report_dir/8_repair_utilization.rpt w]
report_block_utilization $block $channel
close $channel
set channel [open $report_dir/8_repair_banned_cells.rpt w]
report_banned_cells $block $channel
close $channel
