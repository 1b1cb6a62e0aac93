# =============================================================================
# 10_eco.tcl -- late kit update ECO on the frozen block
# =============================================================================

# Run from the repository root on a copy of the frozen final database:
#   IN=build/jargeau_pwm/9_final.odb OUT=build/jargeau_pwm/eco/10_eco.odb \
#       openroad -exit -no_init -threads 4 eco/10_eco.tcl
# eco/kit_session.tcl reads the kit update.

source eco/kit_session.tcl

# How each banned master is replaced: resize to a legal size, or remap
# into allowed cells (proc remap_a221oi below)
set replacements {
    sg13g2_buf_1         {resize sg13g2_buf_2}
    sg13g2_dlygate4sd3_1 {resize sg13g2_dlygate4sd2_1}
    sg13g2_a221oi_1      {remap_a221oi}
}
foreach master $banned {
    if {![dict exists $replacements $master]} {
        error "10_eco: no replacement for banned cell $master"
    }
}

# Worst setup slack at each net's driver over the three corners, in the
# functional mode, one "net slack" line a net; nets driven by a port are
# left out
# A pin without a net, such as a spare cell's output, gives the net NULL:
# run P19's ECO stopped on one with STA-2204 (get_property NULL is not an
# object).
proc write_driver_slacks {path} {
    read_mode func
    set channel [open $path w]
    foreach pin [get_pins -hierarchical -filter "direction == output" *] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
            continue
        }
        puts $channel "[get_full_name $net] [get_property $pin slack_max]"
    }
    close $channel
}

set timing [open $report_dir/${stage_name}_timing.rpt w]
extract_scaled $::env(IN) $out_dir/${stage_name}_frozen
slack_table $timing "frozen block, extracted with the updated rules"
read_mode flow
set electrical_before [electrical_counts]
write_driver_slacks $report_dir/${stage_name}_frozen_slack.txt
step_done "extraction of the frozen block"

# =============================================================================
# State before the ECO
# =============================================================================

# Cells that count: standard cells without fill, tap, decap and tie cells
proc counted_cell {master} {
    set name [$master getName]
    return [expr {![$master isBlock]
                  && ![string match sg13g2_fill_* $name]
                  && ![string match sg13g2_decap_* $name]
                  && ![string match *tap* $name]
                  && ![string match sg13g2_tie* $name]}]
}

proc banned_count {master_name} {
    global block
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            incr count
        }
    }
    return $count
}

# Frozen wires and guides, for the count of untouched nets that the
# reroute changes (report below)
write_def $out_dir/${stage_name}_frozen.def
proc net_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $guides]
}
set frozen_guides [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set frozen_guides [$net getName] [net_guides $net]
    }
}

# Masters of the frozen cells, fill and decap aside, for the change count
remove_fillers
set frozen_masters [dict create]
set frozen_places  [dict create]
set base_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_decap_* [$master getName]]} {
        continue
    }
    dict set frozen_masters [$inst getName] [$master getName]
    dict set frozen_places [$inst getName] [$inst getLocation]
    if {[counted_cell $master]} {
        incr base_cells
    }
}
set banned_before [dict create]
foreach master $banned {
    dict set banned_before $master [banned_count $master]
}

# Each net's pins with their cells' masters and places. A net whose
# signature changes in the ECO loses its wires and is routed again.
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

# Global routing of the changed nets
# The layer adjustments are those of the routing stage (flow/7_route.tcl).
# Metal4 across an SRAM is taken out of global routing: the SRAM's upright
# Metal4 supply pins and the Metal5 straps over it leave a rerouted net no
# vertical track there. On the stage's first run on run P8's database one
# scan-enable net was routed across the coefficient SRAM and kept 12 Metal5
# shorts with the straps through 64 router iterations; the routing stage
# had taken the same net round the SRAM.
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}
set sram_metal4_adjustment   1.0
foreach {layers adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    set_global_routing_region_adjustment $area -layer Metal4 -adjustment $sram_metal4_adjustment
}

global_route -start_incremental

# =============================================================================
# Banned cells
# =============================================================================

set remap_log [open $report_dir/${stage_name}_replaced.rpt w]
puts $remap_log [format "%-48s %-22s %s" instance "frozen master" replacement]

proc find_master {name} {
    global db
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "10_eco: no master $name"
    }
    return $master
}

# Resize in place; the detailed placer moves the cell if it grew
proc resize {inst master_name} {
    global remap_log
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [[$inst getMaster] getName]
    if {![$inst swapMaster [find_master $master_name]]} {
        error "10_eco: [$inst getName] not resized to $master_name"
    }
    $inst setDoNotTouch $touch
    puts $remap_log [format "%-48s %-22s %s" [$inst getName] $old $master_name]
}

# sg13g2_a221oi_1 has no other size. It becomes sg13g2_a22oi_1 and
# sg13g2_nor2b_1:
#   a221oi  Y = !((A1 & A2) | (B1 & B2) | C1)
#   a22oi   P = !((A1 & A2) | (B1 & B2))
#   nor2b   Y = !(C1 | !P) = !C1 & P = !C1 & !((A1 & A2) | (B1 & B2)),
# which by De Morgan is the a221oi's function. tests/eco/remap_equiv.sh
# proves it with the kit's Liberty functions.
set remap_count 0
proc remap_a221oi {inst} {
    global block remap_count remap_log
    set and_or [find_master sg13g2_a22oi_1]
    set nor    [find_master sg13g2_nor2b_1]
    set name   [$inst getName]
    set nets [dict create]
    foreach pin {A1 A2 B1 B2 C1 Y} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    incr remap_count
    set first  [odb::dbInst_create $block $and_or eco_a22oi_$remap_count]
    set second [odb::dbInst_create $block $nor eco_nor2b_$remap_count]
    set middle [odb::dbNet_create $block eco_a22oi_net_$remap_count]
    foreach pin {A1 A2 B1 B2} {
        [$first findITerm $pin] connect [dict get $nets $pin]
    }
    [$first findITerm Y] connect $middle
    [$second findITerm B_N] connect $middle
    [$second findITerm A] connect [dict get $nets C1]
    [$second findITerm Y] connect [dict get $nets Y]
    # Side by side where the removed cell stood; the placer legalizes them
    $first setOrient $orient
    $first setLocation $x $y
    $first setPlacementStatus PLACED
    $second setOrient $orient
    $second setLocation [expr {$x + [$and_or getWidth]}] $y
    $second setPlacementStatus PLACED
    puts $remap_log [format "%-48s %-22s %s" $name sg13g2_a221oi_1 \
        "[$first getName] (sg13g2_a22oi_1), [$second getName] (sg13g2_nor2b_1)"]
}

foreach master_name $banned {
    set instances {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend instances $inst
        }
    }
    set rule [dict get $replacements $master_name]
    foreach inst $instances {
        if {[lindex $rule 0] eq "resize"} {
            resize $inst [lindex $rule 1]
        } else {
            [lindex $rule 0] $inst
        }
    }
}
close $remap_log
set banned_after_replacement 0
foreach master $banned {
    incr banned_after_replacement [banned_count $master]
}
if {$banned_after_replacement > 0} {
    error "10_eco: $banned_after_replacement banned cells left after replacement"
}
read_mode func
slack_table $timing "after replacement, before repair"
step_done "replacement"

# =============================================================================
# Repair
# =============================================================================

# The repair stage's margins (flow/settings.tcl). The clock balance chains
# stay as built.
set setup_margin           $repair_setup_margin_ns
set hold_margin            $repair_hold_margin_ns
set shift_hold_margin      $repair_shift_hold_margin_ns
set slew_margin_pct        $repair_slew_margin_pct
set capacitance_margin_pct $repair_capacitance_margin_pct
set balance_buffers [get_cells -quiet *_balance_*]
set_dont_touch $balance_buffers

# Slew and capacitance limits against the raised wire capacitance. The
# frozen repair stage's cut of long nets is left out: the frozen block
# already holds it, and on run P6's database, built before it, it added 288
# buffers whose rerouted long nets broke the antenna rule on 35 nets.
read_mode flow
repair_design -slew_margin $slew_margin_pct -cap_margin $capacitance_margin_pct

# Drivers of nets that repair_design left over a limit
# On run P11's ECO a sg13g2_buf_2 of the placement stage drove 139 fF along
# the south edge to A_DIN[21] of both dead-time tables, 421 um apart, and
# the far pin read 0.599 ns against 0.595 ns after repair_design. A buffer
# that drives such a net is resized to the strongest buffer; the count of
# changes stays one for each.
# The nets are those with a pin within the repair margins of its limit
# (flow/electrical.tcl), not only those over it: release 1.0's ECO (run
# P13) left A_DIN[23] of a dead-time table 7.7 ps inside its 0.5952 ns
# slew limit, 1.3% of it, where the flow's own margin is 10%.
set electrical_driver sg13g2_buf_8
set electrical_resized 0
dict for {net_name net} [electrical_nets $slew_margin_pct $capacitance_margin_pct] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] || $master eq $electrical_driver} {
        continue
    }
    if {![$inst swapMaster [find_master $electrical_driver]]} {
        error "10_eco: [$inst getName] not resized to $electrical_driver"
    }
    incr electrical_resized
}
read_mode func
if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}
read_mode shift
if {[worst_slack -min] < $shift_hold_margin} {
    repair_timing -hold -hold_margin $shift_hold_margin
}
read_mode func
if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}
step_done "repair"

# =============================================================================
# Placement of new and resized cells
# =============================================================================

# Changed cells: new ones, and frozen ones with another master
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen_masters $name]
        || [dict get $frozen_masters $name] ne [[$inst getMaster] getName]} {
        dict set changed $name 1
    }
}

# Unchanged cells are locked, so that only new and resized cells move
set held_status [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]]} {
        continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {PLACED SUGGESTED UNPLACED}} {
        dict set held_status [$inst getName] $status
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name status} $held_status {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
slack_table $timing "after repair and placement (extraction for unchanged nets, estimates for the rest)"
read_mode flow
set electrical_after_repair [electrical_counts]
step_done "placement"

# =============================================================================
# Reroute
# =============================================================================

# Wires of nets whose pins changed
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
global_route -end_incremental -congestion_report_file $report_dir/${stage_name}_congestion.rpt

filler_placement $fill_cells
unset_dont_touch $balance_buffers
global_connect
check_placement -verbose

# The router stops after this many iterations. On run P8's database the
# stage's first try kept 12 markers on one net through 64 iterations; the
# nets left with markers are rerouted below instead.
set router_end_iteration 30
detailed_route -output_drc $report_dir/${stage_name}_drc.rpt -verbose 1 \
    -droute_end_iter $router_end_iteration
write_db $::env(OUT)
step_done "detailed route"

# Nets that the router left with markers
# Their wires are destroyed and they are routed again, global and detailed,
# at most reroute_rounds times. Destroying a wire does not tell the global
# router that the net changed; disconnecting and connecting one pin does,
# so that the net gets new guides.
proc marked_nets {report} {
    global block
    set names {}
    if {![file exists $report]} {
        return $names
    }
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $names $name] < 0} {
                lappend names $name
            }
        }
    }
    close $channel
    return $names
}
set reroute_rounds 2
set rerouted_marked {}
for {set round 1} {$round <= $reroute_rounds} {incr round} {
    set names [marked_nets $report_dir/${stage_name}_drc.rpt]
    if {[llength $names] == 0} {
        break
    }
    lappend rerouted_marked $names
    remove_fillers
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $report_dir/${stage_name}_drc.rpt -verbose 1 \
        -droute_end_iter $router_end_iteration
    write_db $::env(OUT)
}
step_done "marked nets"

# Wires and guides after the reroute, ahead of the antenna rounds
# Every detailed_route call runs the router's passes over the whole block,
# so untouched nets beside the changed ones get new wires too. Their
# guides tell a new global route from a detailed reroute.
write_def $out_dir/${stage_name}_routed.def
set channel [open $report_dir/${stage_name}_new_guides.txt w]
dict for {name guides} $frozen_guides {
    set net [$block findNet $name]
    if {$net ne "NULL" && [net_guides $net] ne $guides} {
        puts $channel $name
    }
}
close $channel

# Antennas of the rerouted wires
# Rounds go on until no net is left, at most antenna_rounds. Run P15's ECO
# kept one net after a single round (net10754 on Metal2, ratio 390 against
# 200), which sign-off's antenna check failed.
set diode_cell     sg13g2_antennanp
set antenna_rounds 3
set antenna_counts [repair_antenna_rounds $diode_cell $antenna_rounds \
    $report_dir/${stage_name}_antenna.rpt \
    [list detailed_route -output_drc $report_dir/${stage_name}_drc.rpt -verbose 1 \
         -droute_end_iter $router_end_iteration]]
set antenna_before [lindex $antenna_counts 0]
set antenna_after  [lindex $antenna_counts end]
step_done "antennas"

# =============================================================================
# Database, DEF, netlist and GDS
# =============================================================================

global_connect
# Fixed status of the spare cells (flow/spare_status.tcl); the manifest is
# the frozen block's spares stage's
source flow/spare_status.tcl
set spare_log [open $report_dir/${stage_name}_spare_status.rpt w]
restore_spare_status [file dirname $::env(IN)]/reports/4_spares.txt $spare_log
close $spare_log
write_db $::env(OUT)
write_block_views $base
step_done "outputs"

# =============================================================================
# Extracted timing of the ECO
# =============================================================================

extract_scaled $::env(OUT) $base
slack_table $timing "after the ECO, extracted with the updated rules"
read_mode flow
set electrical_after [electrical_counts]
step_done "extraction of the ECO"

# =============================================================================
# Untouched nets with new wires
# =============================================================================

# The ECO destroys the wires of the nets whose pins it changed; the router
# also reroutes others. Each net whose wires differ from the frozen
# block's, though its pins do not, is counted with the step that changed
# it, its capacitance change on the updated rules' extraction (frozen
# against ECO) and the change of the setup slack at its driver. That slack
# also moves with the ECO's other changes on the same paths.
write_driver_slacks $report_dir/${stage_name}_slack.txt
set touched_nets 0
set channel [open $report_dir/${stage_name}_touched.txt w]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
        puts $channel $name
        incr touched_nets
    }
}
close $channel
set channel [open $report_dir/${stage_name}_marked.txt w]
foreach names $rerouted_marked {
    foreach name $names {
        puts $channel $name
    }
}
close $channel
set typical_corner [lindex $corner_names 1]
exec python3 scripts/eco_rerouted.py \
    --frozen $out_dir/${stage_name}_frozen.def \
    --routed $out_dir/${stage_name}_routed.def \
    --eco $base.def \
    --frozen-spef $out_dir/${stage_name}_frozen.$typical_corner.spef \
    --eco-spef $base.$typical_corner.spef \
    --touched $report_dir/${stage_name}_touched.txt \
    --new-guides $report_dir/${stage_name}_new_guides.txt \
    --marked $report_dir/${stage_name}_marked.txt \
    --frozen-slack $report_dir/${stage_name}_frozen_slack.txt \
    --eco-slack $report_dir/${stage_name}_slack.txt \
    > $report_dir/${stage_name}_rerouted.rpt 2>@1
set channel [open $report_dir/${stage_name}_rerouted.rpt]
set rerouted_report [read $channel]
close $channel
if {![regexp {untouched nets with changed wires\s+(\d+)} $rerouted_report -> untouched_rerouted]} {
    error "10_eco: no count in $report_dir/${stage_name}_rerouted.rpt"
}
file delete $out_dir/${stage_name}_frozen.def $out_dir/${stage_name}_routed.def
step_done "untouched nets"

# =============================================================================
# Reports
# =============================================================================

# Changes counted again on the written block, diodes and fill included
set added 0
set removed 0
set resized 0
set moved {}
set current [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]
        || [string match sg13g2_decap_* [$master getName]]} {
        continue
    }
    set name [$inst getName]
    dict set current $name 1
    if {![dict exists $frozen_masters $name]} {
        incr added
    } elseif {[dict get $frozen_masters $name] ne [$master getName]} {
        incr resized
    } elseif {[dict get $frozen_places $name] ne [$inst getLocation]} {
        lappend moved $name
    }
}
dict for {name master_name} $frozen_masters {
    if {![dict exists $current $name]} {
        incr removed
    }
}
set change_limit_pct 15.0
set changes [expr {$added + $removed + $resized}]

set markers 0
if {[file exists $report_dir/${stage_name}_drc.rpt]} {
    set channel [open $report_dir/${stage_name}_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match violation* $line]} {
            incr markers
        }
    }
    close $channel
}

puts $timing ""
puts $timing [format "%-36s %s" "electrical violations, frozen" $electrical_before]
puts $timing [format "%-36s %s" "electrical violations, after repair" $electrical_after_repair]
puts $timing [format "%-36s %s" "electrical violations, after ECO" $electrical_after]
puts $timing [format "%-36s %d" "a221oi remapped" $remap_count]
puts $timing [format "%-36s %d" "drivers resized for limits" $electrical_resized]
puts $timing [format "%-36s %d" "nets rerouted" $changed_nets]
puts $timing [format "%-36s %d" "nets touched, diodes included" $touched_nets]
puts $timing [format "%-36s %d (${stage_name}_rerouted.rpt)" "untouched nets with new wires" \
    $untouched_rerouted]
puts $timing [format "%-36s %d" "antenna nets before repair" $antenna_before]
puts $timing [format "%-36s %d" "antenna nets after repair" $antenna_after]
puts $timing [format "%-36s %d" "router markers" $markers]
foreach names $rerouted_marked {
    puts $timing [format "%-36s %s" "nets rerouted for markers" $names]
}
puts $timing [format "%-36s %d s at %d threads" "stage run time" \
    [expr {[clock seconds] - $stage_start}] $threads]
foreach {name seconds} $step_times {
    puts $timing [format "  %-34s %6d s" "$name done at" $seconds]
}
close $timing

set channel [open $report_dir/${stage_name}_changes.rpt w]
puts $channel [format "%-36s %d" "base cells (no fill, tap, decap, tie)" $base_cells]
puts $channel [format "%-36s %d" "cells added" $added]
puts $channel [format "%-36s %d" "cells removed" $removed]
puts $channel [format "%-36s %d" "cells resized" $resized]
puts $channel [format "%-36s %d (%.2f%% of base)" "changes" $changes \
    [expr {100.0 * $changes / $base_cells}]]
puts $channel [format "%-36s %d" "limit (15% of base)" \
    [expr {int($change_limit_pct / 100.0 * $base_cells)}]]
puts $channel [format "%-36s %d" "unchanged cells moved" [llength $moved]]
foreach name [lrange $moved 0 19] {
    puts $channel "  $name"
}
close $channel

set channel [open $report_dir/${stage_name}_banned_cells.rpt w]
puts $channel [format "%-24s %8s %8s" master frozen ECO]
set banned_left 0
foreach master $banned {
    set count [banned_count $master]
    incr banned_left $count
    puts $channel [format "%-24s %8d %8d" $master [dict get $banned_before $master] $count]
}
close $channel

set channel [open $report_dir/${stage_name}_utilization.rpt w]
report_block_utilization $block $channel
close $channel

if {$banned_left > 0} {
    error "10_eco: $banned_left banned cells in the ECO's block"
}
