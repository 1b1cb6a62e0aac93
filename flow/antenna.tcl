# =============================================================================
# antenna.tcl -- antenna check and repair rounds on routed wires
# =============================================================================

# Sourced by the repair stage (flow/8_repair.tcl) and the ECO
# (eco/10_eco.tcl), after flow/settings.tcl, whose fill_cells it uses.
#
# repair_antenna_rounds diode_cell rounds report_file route_command
#   Checks the routed wires for antenna violations and repairs them in
#   rounds until none is left, at most rounds. Each round takes the fill
#   out, since the diodes need free sites, adds diodes by one iteration of
#   repair_antennas, puts the fill back, connects the supplies, checks the
#   placement, routes again with route_command (a detailed_route call with
#   the stage's own options) and checks again. The check writes
#   report_file. Returns the counts of nets in violation: before the first
#   round, then after each round.

proc repair_antenna_rounds {diode_cell rounds report_file route_command} {
    global fill_cells
    set antenna_nets [check_antennas -report_file $report_file]
    set counts [list $antenna_nets]
    for {set round 1} {$antenna_nets > 0 && $round <= $rounds} {incr round} {
        remove_fillers
        repair_antennas $diode_cell -iterations 1
        filler_placement $fill_cells
        global_connect
        check_placement -verbose
        {*}$route_command
        set antenna_nets [check_antennas -report_file $report_file]
        lappend counts $antenna_nets
        puts "antenna nets after round $round: $antenna_nets"
    }
    return $counts
}
