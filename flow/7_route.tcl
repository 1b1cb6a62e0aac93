# =============================================================================
# 7_route.tcl -- global route, antennas, fill, detailed route
# =============================================================================

source flow/settings.tcl
read_db $::env(IN)
source flow/corners.tcl
source flow/electrical.tcl
source scripts/utilization.tcl
source scripts/banned_cells.tcl

set block      [ord::get_db_block]
set tech       [ord::get_db_tech]
set report_dir [file dirname $::env(OUT)]/reports
set checkpoint [file rootname $::env(OUT)]
file mkdir $report_dir
set stage_start [clock seconds]

# Constraints of the functional mode, clocks propagated
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc_file

set_dont_use $kit_dont_use

# The clock balance chains of the tree stage stay as built
set balance_buffers [get_cells -quiet *_balance_*]
set_dont_touch $balance_buffers

# Signals and clocks on Metal2 to Metal5
# Metal1 carries only the cells' pins and the rails. Nothing is routed on
# TopMetal1 or TopMetal2, which hold the supply grid and the chip's straps.
set bottom_layer Metal2
set top_layer    Metal5
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

# Times of the steps
set step_times {}
proc step_done {name} {
    global step_times stage_start
    lappend step_times $name [expr {[clock seconds] - $stage_start}]
}

# Worst slack at the slow and fast corners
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
set timing [open $report_dir/7_route_timing.rpt w]

# =============================================================================
# Port buffers
# =============================================================================

# Every signal port gets a buffer of its own beside its pin, which sign-off
# asks of each digital port. They go in ahead of global routing, so that
# the routed wires and the repair stage's extraction hold them: added after
# extraction, as up to run P18, they left 152 port nets timed on a SPEF of
# other pins (1,000 STA-1651 warnings, the message limit, in run P18's
# repair stage). The flow mode leaves scan_en and scan_mode free, since a
# port under case analysis would be skipped.
set dbu [$block getDefUnits]
proc box_centre_um {box} {
    global dbu
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set port_buffer_cell [lindex $port_buffer 0]
read_mode_constraints flow
set buffers_before [llength [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*"]]
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# buffer_ports passed over the scan outputs in run P6's repair stage, and
# here over inputs whose loads are buffers already (scan_en in run R1).
# Each switching port still without a buffer of its own gets one by name,
# beside its pin.
set named_port_buffers 0
foreach bterm [ports_without_buffer] {
    incr named_port_buffers
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer_cell \
        -location [box_centre_um [[lindex [$bterm getBPins] 0] getBBox]] \
        -buffer_name port_buffer_$named_port_buffers -net_name port_net_$named_port_buffers
}
set port_buffers [expr {[llength [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*"]] - $buffers_before}]
detailed_placement
check_placement -verbose
read_mode_constraints func
puts $timing [format "%-21s %d, %d of them by name" "port buffers added" \
    $port_buffers $named_port_buffers]
step_done "port buffers"

# =============================================================================
# Global route
# =============================================================================

# Capacity left to each layer
# Crowding Metal2 slows detailed routing most, so it keeps a third of its
# tracks; Metal3 keeps half. Metal4 and Metal5 lose only the stock margin.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_layer 0.15

# Routing obstructions over the SRAMs
# The SRAMs' own obstructions on Metal2 to Metal4 leave gaps, in which the
# global router found capacity: run P25 planned a clock leaf across the
# coefficient SRAM in its last column on Metal4, and the detailed router,
# which cannot pass there, crossed the SRAM's Metal5 stripes with 12
# shorts. Each SRAM is blocked on Metal2 to Metal4 but for a band along
# the edge that holds its signal pins.
set sram_blocked_layers {Metal2 Metal3 Metal4}
set sram_pin_band_um    5.0
set sram_pin_band       [expr {round($sram_pin_band_um * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin_low  {}
    set pin_high {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        lappend pin_low  [$pin_box yMin]
        lappend pin_high [$pin_box yMax]
    }
    set box    [$inst getBBox]
    set low    [$box yMin]
    set high   [$box yMax]
    set middle [expr {($low + $high) / 2}]
    if {[tcl::mathfunc::min {*}$pin_low] > $middle} {
        set high [expr {[tcl::mathfunc::min {*}$pin_low] - $sram_pin_band}]
    } else {
        set low [expr {[tcl::mathfunc::max {*}$pin_high] + $sram_pin_band}]
    }
    foreach layer_name $sram_blocked_layers {
        odb::dbObstruction_create $block [$tech findLayer $layer_name] \
            [$box xMin] $low [$box xMax] $high
    }
}

# The stage stops on any overflow, with the congestion report and the
# routed database kept for the diagnosis.
pin_access
if {[catch {global_route -congestion_report_file $report_dir/7_route_congestion.rpt -verbose} message]} {
    write_db ${checkpoint}_global_failed.odb
    error "global route left overflow: $message"
}
step_done "global route"

# =============================================================================
# Repair at global route
# =============================================================================

estimate_parasitics -global_routing
slack_summary $timing "global route, before repair"

# Slew, capacitance, setup and hold on global-route parasitics
# Repair runs only where a check fails, since each move needs an
# incremental global route. As in the tree stage, hold is repaired in the
# flow mode first, which leaves scan_en and scan_mode free, and setup and
# hold then in the functional mode. With the fitted wire RC this estimate
# is unbiased on average against extraction, but scattered by up to
# 0.274 ns at the worst 20 endpoints of run P6, which the setup margin
# holds (runs/correlation.rst).
set setup_margin 0.30
set hold_margin  0.05
global_route -start_incremental
repair_design -max_wire_length $max_wire_length_um

unset ::SIGNOFF_MODE
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
read_sdc $sdc_file
estimate_parasitics -global_routing
if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}

set ::SIGNOFF_MODE func
read_sdc $sdc_file
estimate_parasitics -global_routing
if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_route_congestion_repair.rpt
estimate_parasitics -global_routing
slack_summary $timing "global route, after repair"
step_done "repair"

# =============================================================================
# Antennas
# =============================================================================

# Diodes from the global routes first, then one more round from the
# detailed wires below. The router warns that repair from detailed wires
# should not iterate (GRT-0121).
set diode_cell            sg13g2_antennanp
set global_antenna_rounds 3
set routed_antenna_rounds 1
repair_antennas $diode_cell -iterations $global_antenna_rounds
check_placement -verbose
step_done "antennas at global route"

write_db ${checkpoint}_global.odb

# =============================================================================
# Fill and detailed route
# =============================================================================

# Decap and fill before detailed routing, which then routes around the
# decap cells' Metal1
filler_placement $fill_cells

# global_connect skips cells marked do-not-touch
unset_dont_touch $balance_buffers
global_connect
check_placement -verbose
step_done "fill"

detailed_route \
    -output_drc $report_dir/7_route_drc.rpt \
    -verbose 1
step_done "detailed route"

# Routed checkpoint ahead of the antenna check
write_db $::env(OUT)

# Antenna check of the routed wires
# The checker once took 27 minutes on a tie net of 6,437 pins, which the
# placement stage now splits. It still runs in a child session on the
# routed checkpoint and is stopped after antenna_seconds, so the stage
# always ends. Diodes are added only when it finishes with violations.
set antenna_seconds 1800
set antenna_script  $report_dir/7_route_antenna.tcl
set channel [open $antenna_script w]
puts $channel "read_db $::env(OUT)"
puts $channel "puts \"antenna nets \[check_antennas -report_file $report_dir/7_route_antenna.rpt\]\""
close $channel
if {[catch {exec timeout $antenna_seconds openroad -exit -no_init -threads 1 $antenna_script 2>@1} output]
    || ![regexp {antenna nets (\d+)} $output -> antenna_nets]} {
    set antenna_nets "not checked, no result within $antenna_seconds s"
} elseif {$antenna_nets > 0} {
    # The diodes need free sites, so the fill comes out for the repair and
    # goes back before the router's second run. Should the repair fail, the
    # routed checkpoint above stands and the report says so.
    set antenna_before $antenna_nets
    remove_fillers
    if {[catch {repair_antennas $diode_cell -iterations $routed_antenna_rounds} message]} {
        set antenna_nets "$antenna_before, repair failed: $message"
    } else {
        filler_placement $fill_cells
        global_connect
        check_placement -verbose
        detailed_route \
            -output_drc $report_dir/7_route_drc.rpt \
            -verbose 1
        write_db $::env(OUT)
        set antenna_nets "$antenna_before before repair, not checked after it"
    }
}
step_done "antenna check"

# =============================================================================
# Reports
# =============================================================================

# Switching ports without a buffer of their own, after repair
set unbuffered_ports {}
foreach bterm [ports_without_buffer] {
    lappend unbuffered_ports [$bterm getName]
}

# Router markers
set markers 0
if {[file exists $report_dir/7_route_drc.rpt]} {
    set channel [open $report_dir/7_route_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match violation* $line]} {
            incr markers
        }
    }
    close $channel
}

set stage_seconds [expr {[clock seconds] - $stage_start}]
puts $timing ""
puts $timing "router markers        $markers"
puts $timing "antenna nets          $antenna_nets"
puts $timing "ports without buffer  [llength $unbuffered_ports] $unbuffered_ports"
puts $timing "stage run time        $stage_seconds s at $threads threads"
foreach {name seconds} $step_times {
    puts $timing [format "  %-36s %6d s" "$name done at" $seconds]
}
close $timing

set channel [open $report_dir/7_route_utilization.rpt w]
report_block_utilization $block $channel
close $channel
set channel [open $report_dir/7_route_banned_cells.rpt w]
report_banned_cells $block $channel
close $channel
