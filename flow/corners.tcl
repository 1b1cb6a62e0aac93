# =============================================================================
# corners.tcl -- Liberty and wire RC of the three corners
# =============================================================================

# Sourced after flow/settings.tcl. The wire RC needs a loaded design, so a
# stage that links a netlist sources this file before and sets no RC.

# Corners: name, library corner of flow/settings.tcl, capacitance scale
# Sign-off extracts with the kit's rules and scales capacitance by 1.12 at
# max RC and 0.88 at min RC, so the estimates are scaled alike.
set corner_table {
    slow_1p08V_125C  slow     1.12
    typ_1p20V_25C    typical  1.00
    fast_1p32V_m40C  fast     0.88
}
set corner_names {}
foreach {corner library scale} $corner_table {
    lappend corner_names $corner
}
define_corners {*}$corner_names

# Liberty of cells and SRAMs
# The SRAMs' fast view is characterized at -55 C (see flow/settings.tcl).
foreach {corner library scale} $corner_table {
    read_liberty -corner $corner $stdcell_lib($library)
    foreach sram_lib $sram_libs($library) {
        read_liberty -corner $corner $sram_lib
    }
}

# Wire RC
# The values fitted to this block's extraction (flow/wire_rc.tcl, named
# in flow/settings.tcl) stand for the typical corner.
# The slow and fast corners get them with capacitance scaled, written in the
# estimator's SI units (ohm/m, F/m) as read back for each corner.
proc scale_wire_capacitance {corner scale} {
    set scene [sta::find_scene $corner]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getRoutingLevel] == 0} {
            continue
        }
        set resistance  [est::layer_resistance $layer $scene]
        set capacitance [est::layer_capacitance $layer $scene]
        est::set_layer_rc_cmd $layer $scene $resistance [expr {$capacitance * $scale}]
    }
    set resistance  [est::wire_signal_resistance $scene]
    set capacitance [est::wire_signal_capacitance $scene]
    est::set_h_wire_signal_rc_cmd $scene $resistance [expr {$capacitance * $scale}]
    est::set_v_wire_signal_rc_cmd $scene $resistance [expr {$capacitance * $scale}]
    set resistance  [est::wire_clk_resistance $scene]
    set capacitance [est::wire_clk_capacitance $scene]
    est::set_h_wire_clk_rc_cmd $scene $resistance [expr {$capacitance * $scale}]
    est::set_v_wire_clk_rc_cmd $scene $resistance [expr {$capacitance * $scale}]
}
if {[ord::get_db_block] ne "NULL"} {
    source $rc_script
    foreach {corner library scale} $corner_table {
        if {$scale != 1.0} {
            scale_wire_capacitance $corner $scale
        }
    }
}

# Extracted parasitics
# The kit's extraction rules give the typical corner. The slow and fast
# corners read the same SPEF with capacitance scaled as the estimates are.
# Used on a routed database; the SPEF of each corner is written beside
# base.
proc read_extracted_parasitics {base} {
    global corner_table
    global platform_dir
    set rules $platform_dir/IHP_rcx_patterns.rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $base.spef
    set channel [open $base.spef]
    set spef [read $channel]
    close $channel
    foreach {corner library scale} $corner_table {
        set corner_spef $base.$corner.spef
        set channel [open $corner_spef w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
        close $channel
    }
    read_corner_parasitics $base
}

# The SPEF of each corner, as read_extracted_parasitics writes them beside
# base
proc read_corner_parasitics {base} {
    global corner_table
    foreach {corner library scale} $corner_table {
        read_spef -corner $corner $base.$corner.spef
    }
}

# Constraints of one mode: func, shift, or flow (scan inputs free)
# read_sdc adds to what an earlier read left. The test ports' case analysis
# and budgets, and the exceptions that the other modes put on the reset
# ports and the rail crossing, would stay and leave the reset ports'
# shift-mode hold paths untimed, so they are removed before each read.
proc read_mode_constraints {mode} {
    global sdc_file
    set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
    unset_case_analysis $test_inputs
    unset_input_delay $test_inputs
    unset_output_delay [get_ports {scan_out[*]}]
    unset_path_exceptions -from [get_ports {rst_core_n rst_cfg_n rst_rail_n}]
    if {[get_clocks -quiet clk_rail] ne "" && [get_clocks -quiet clk_core] ne ""} {
        unset_path_exceptions -from [get_clocks clk_rail] -to [get_clocks clk_core]
    }
    if {$mode eq "flow"} {
        unset -nocomplain ::SIGNOFF_MODE
    } else {
        set ::SIGNOFF_MODE $mode
    }
    read_sdc $sdc_file
}
