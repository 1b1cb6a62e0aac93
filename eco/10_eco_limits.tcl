# =============================================================================
# 10_eco_limits.tcl -- slew and capacitance repair on the routed ECO
# =============================================================================

# Run from the repository root on the ECO stage's database:
#   IN=build/jargeau_pwm/eco/10_eco.odb OUT=build/jargeau_pwm/eco/10_eco_limits.odb \
#       MANIFEST=build/jargeau_pwm/reports/4_spares.txt \
#       openroad -exit -no_init -threads 4 eco/10_eco_limits.tcl
# The ECO stage repairs limits on its placed cells and then routes again,
# and its detailed route moves the wires of nets that it did not touch. On
# run P25 the extraction after that route put A_DIN[17] of both bank 1
# history SRAMs at 0.7096 and 0.6985 ns against 0.5952 ns. This stage
# reads the ECO stage's extraction, resizes the buffers that drive a net
# within the repair margins, routes the changed nets, extracts again, and
# repeats while a resizable net is left.

source eco/kit_session.tcl
source flow/spare_status.tcl

if {![info exists ::env(MANIFEST)]} {
    error "10_eco_limits: MANIFEST (the spares stage's manifest) not set"
}

# =============================================================================
# Routed ECO, extracted with the updated rules
# =============================================================================

# The ECO stage writes one SPEF a corner beside its database
set in_base [file rootname $::env(IN)]
foreach corner $corner_names {
    if {![file exists $in_base.$corner.spef]} {
        error "10_eco_limits: no extraction $in_base.$corner.spef"
    }
}
read_corner_parasitics $in_base

set timing [open $report_dir/${stage_name}_timing.rpt w]
slack_table $timing "routed ECO, extracted with the updated rules"
read_mode flow
set electrical_before [electrical_counts]
step_done "parasitics of the routed ECO"

# =============================================================================
# Repair rounds
# =============================================================================

# The repair stage's margins (flow/settings.tcl), as the ECO stage uses
# them before its route. A buffer that drives a net with a pin within them
# becomes the strongest buffer. Any other driver is listed and left, for
# sign-off's electrical check to judge.
set slew_margin_pct        $repair_slew_margin_pct
set capacitance_margin_pct $repair_capacitance_margin_pct
set electrical_driver      sg13g2_buf_8
set limit_rounds           3
set router_end_iteration   30
set diode_cell             sg13g2_antennanp
set antenna_rounds         3
set route_command [list detailed_route -output_drc $report_dir/${stage_name}_drc.rpt \
    -verbose 1 -droute_end_iter $router_end_iteration]

set driver_master [$db findMaster $electrical_driver]
if {$driver_master eq "NULL"} {
    error "10_eco_limits: no master $electrical_driver"
}

# One line a resized driver, and one a net whose driver is no buffer
set resize_log [open $report_dir/${stage_name}_resized.rpt w]
puts $resize_log [format "%-6s %-40s %-32s %-16s %s" round net driver "old master" loads]

set spare_log [open $report_dir/${stage_name}_spare_status.rpt w]
set resized_total 0
set antenna_counts {}
set electrical_rounds {}
for {set round 1} {$round <= $limit_rounds} {incr round} {
    read_mode flow
    set resized [dict create]
    dict for {net_name net} [electrical_nets $slew_margin_pct $capacitance_margin_pct] {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set loads  [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        if {[llength $driver] != 1} {
            puts $resize_log [format "%-6d %-40s %-32s %-16s %d" $round $net_name "(port)" - $loads]
            continue
        }
        set inst   [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] || $master eq $electrical_driver} {
            puts $resize_log [format "%-6d %-40s %-32s %-16s %d not resized" \
                $round $net_name [$inst getName] $master $loads]
            continue
        }
        if {![$inst swapMaster $driver_master]} {
            error "10_eco_limits: [$inst getName] not resized to $electrical_driver"
        }
        puts $resize_log [format "%-6d %-40s %-32s %-16s %d" $round $net_name [$inst getName] $master $loads]
        dict set resized [$inst getName] $inst
    }
    flush $resize_log
    if {[dict size $resized] == 0} {
        break
    }
    incr resized_total [dict size $resized]

    # Only the resized cells move: every other placed cell is locked
    # around the legalization and given its status back after it
    remove_fillers
    global_route -start_incremental
    set held_status [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $resized [$inst getName]]} {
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

    # Nets of the resized cells get new wires. Destroying a wire does not
    # tell the global router that the net changed; disconnecting and
    # connecting one pin does (as in eco/10_eco.tcl).
    dict for {name inst} $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            $iterm disconnect
            $iterm connect $net
        }
    }
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    {*}$route_command
    lappend antenna_counts [repair_antenna_rounds $diode_cell $antenna_rounds \
        $report_dir/${stage_name}_antenna.rpt $route_command]

    global_connect
    restore_spare_status $::env(MANIFEST) $spare_log
    write_db $::env(OUT)
    extract_scaled $::env(OUT) $base
    read_mode flow
    lappend electrical_rounds [electrical_counts]
    step_done "round $round"
}
close $resize_log
close $spare_log

# A block with nothing to resize is written as it came
if {$resized_total == 0} {
    global_connect
    write_db $::env(OUT)
    extract_scaled $::env(OUT) $base
}

# =============================================================================
# Outputs and extracted timing
# =============================================================================

write_block_views $base
step_done "outputs"

slack_table $timing "after the limit repair, extracted with the updated rules"
read_mode flow
set electrical_after [electrical_counts]

# Router markers of the last detailed route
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
puts $timing [format "%-36s %s" "electrical violations, routed ECO" $electrical_before]
set round 0
foreach counts $electrical_rounds {
    incr round
    puts $timing [format "%-36s %s" "electrical violations, round $round" $counts]
}
puts $timing [format "%-36s %d (${stage_name}_resized.rpt)" "drivers resized" $resized_total]
puts $timing [format "%-36s %s" "antenna nets by round" $antenna_counts]
puts $timing [format "%-36s %d" "router markers" $markers]
puts $timing [format "%-36s %d s at %d threads" "stage run time" \
    [expr {[clock seconds] - $stage_start}] $threads]
foreach {name seconds} $step_times {
    puts $timing [format "  %-34s %6d s" "$name done at" $seconds]
}
close $timing

if {$markers > 0} {
    error "10_eco_limits: $markers router markers left, see $report_dir/${stage_name}_drc.rpt"
}
