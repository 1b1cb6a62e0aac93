# =============================================================================
# spare_status.tcl -- fixed status of the spare cells, given back
# =============================================================================

# restore_spare_status manifest channel
#   Sets each spare cell of the spares stage's manifest back to FIRM (DEF's
#   FIXED) where it stands with the manifest's master, place and
#   orientation but another status, writes each one to channel, and returns
#   their count. A spare with another master, place or orientation is left
#   as it is, for scripts/check_spares.tcl to fail. A cell line that does
#   not parse, or a manifest without cells, stops the stage.
# The spare flops are not dont_touch, since the tools refuse to connect or
# buffer the pins of a dont_touch cell (ODB-0370, RSZ-3006), and OpenROAD
# then sets some of them PLACED without moving them: on run P20
# spare_ch4_sdfrbp_1_1 after the routing stage and spare_g52_sdfrbp_1_1,
# whose SCE pin the routing stage's antenna report lists, after the repair
# stage, both at their places.
proc restore_spare_status {manifest channel} {
    if {![file exists $manifest]} {
        error "restore_spare_status: no spare manifest $manifest"
    }
    set block    [ord::get_db_block]
    set dbu      [$block getDefUnits]
    set restored 0
    set cells    0
    set source   [open $manifest]
    foreach line [split [read $source] \n] {
        if {![string match "cell *" $line]} {
            continue
        }
        if {![regexp {^cell (\S+) (\S+) ([0-9.]+) ([0-9.]+) (\S+)$} $line -> name master x y orient]} {
            error "restore_spare_status: unparsed line in $manifest: $line"
        }
        incr cells
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getOrient] ne $orient} {
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        if {$inst_x != round($x * $dbu) || $inst_y != round($y * $dbu)} {
            continue
        }
        set status [$inst getPlacementStatus]
        if {$status ne "FIRM"} {
            $inst setPlacementStatus FIRM
            puts $channel "$name $master $status to FIRM at $x $y"
            incr restored
        }
    }
    close $source
    if {!$cells} {
        error "restore_spare_status: no cell line in $manifest"
    }
    puts $channel "spare cells set back to FIRM: $restored"
    return $restored
}
