# =============================================================================
# utilization.tcl -- utilization by the plan's definition
# =============================================================================
#
# Sourced by a stage script, it defines block_utilization. Run alone, as
#   IN=build/jargeau_pwm/5_place.odb openroad -exit scripts/utilization.tcl
# it prints the figures of that database.

# Utilization = (cell area + macro area) / (core area - keep-out area).
# Fill and decap cells are left out. The keep-out is the area that the
# routing blockage on TopMetal2 covers, since nothing else blocks the chip's
# layer.
proc block_utilization {block} {
    set dbu  [$block getDefUnits]
    set area_scale [expr {1.0 / ($dbu * $dbu)}]

    # Cells and macros
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}
            || [string match sg13g2_fill_* [$master getName]]
            || [string match sg13g2_decap_* [$master getName]]} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] * $area_scale}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }

    # Keep-out
    set keep_out_area 0.0
    set keep_out_count 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "TopMetal2"} {
            continue
        }
        set keep_out_area [expr {$keep_out_area + [$box getDX] * [$box getDY] * $area_scale}]
        incr keep_out_count
    }
    if {$keep_out_count != 1} {
        error "expected one keep-out (TopMetal2 blockage), found $keep_out_count"
    }

    # Core
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] * $area_scale}]
    set utilization [expr {($cell_area + $macro_area) / ($core_area - $keep_out_area)}]
    return [dict create cell_area $cell_area macro_area $macro_area \
        core_area $core_area keep_out_area $keep_out_area utilization $utilization]
}

proc report_block_utilization {block channel} {
    set figures [block_utilization $block]
    foreach {key label unit} {
        cell_area     "standard-cell area"       um2
        macro_area    "macro area"               um2
        core_area     "core area"                um2
        keep_out_area "keep-out area"            um2
    } {
        puts $channel [format "%-28s %14.1f %s" $label [dict get $figures $key] $unit]
    }
    puts $channel [format "%-28s %14.2f %%" "utilization" \
        [expr {100.0 * [dict get $figures utilization]}]]
}

# Run alone
if {[ord::get_db_block] eq "NULL"} {
    if {![info exists ::env(IN)] || ![file exists $::env(IN)]} {
        error "utilization.tcl: set IN to a database"
    }
    read_db $::env(IN)
    report_block_utilization [ord::get_db_block] stdout
}
