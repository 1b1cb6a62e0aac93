# =============================================================================
# jargeau_pwm.sdc -- clocks, interfaces and exceptions of every mode
# =============================================================================

# The mode comes from SIGNOFF_MODE: func, shift, or flow when unset. The flow
# mode is the functional one with scan_en and scan_mode left free, so that
# layout repairs the shift and bypass paths as well.
set mode flow
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "jargeau_pwm.sdc: unknown mode $mode"
}

# =============================================================================
# Clocks
# =============================================================================

set shift_period 50.0
if {$mode eq "shift"} {
    set core_period $shift_period
    set cfg_period  $shift_period
    set rail_period $shift_period
} else {
    set core_period 7.3982
    set cfg_period  14.7964
    set rail_period 162.7604
}

# clk_cfg rises with every second clk_core edge, so the two are timed together.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg  -period $cfg_period  [get_ports clk_cfg]
create_clock -name clk_rail -period $rail_period [get_ports clk_rail]

set setup_uncertainty 0.22
set hold_uncertainty  0.05
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Test mode
# =============================================================================

# Functional mode holds both test inputs. Shift mode holds only scan_mode, so
# the scan enable tree is timed with both the shift and the capture paths.
if {$mode eq "func"} {
    # Functional mode: shift disabled
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: reset synchronizers in use
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: reset synchronizers bypassed, scan_en left timed
    set_case_analysis 1 [get_ports scan_mode]
}

# =============================================================================
# Drivers, loads and design rules
# =============================================================================

set driver_cell sg13g2_buf_4
set driver_pin  X
set port_load   0.020
set max_fanout  8

set_driving_cell -lib_cell $driver_cell -pin $driver_pin [all_inputs]
set_load $port_load [all_outputs]
set_max_fanout $max_fanout [current_design]

# =============================================================================
# Derates
# =============================================================================

set early_derate 0.95
set late_derate  1.05
set_timing_derate -early $early_derate -cell_delay
set_timing_derate -late  $late_derate  -cell_delay
set_timing_derate -early $early_derate -net_delay
set_timing_derate -late  $late_derate  -net_delay

# =============================================================================
# Interfaces
# =============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside  [at_mean_arrival clk_cfg]
set rail_outside [at_mean_arrival clk_rail]

# Budgets outside the block (ns)
set scan_fraction 0.20
if {$mode eq "shift"} {
    set shift_budget [expr {$scan_fraction * $shift_period}]
    set audio_budget $shift_budget
    set axi_budget   $shift_budget
    set pwm_budget   $shift_budget
    set rail_budget  $shift_budget
    set reset_budget $shift_budget
    set scan_budget  $shift_budget
} else {
    set audio_budget 3.0
    set axi_budget   6.0
    set pwm_budget   4.0
    set rail_budget  70.0
    set scan_budget  [expr {$scan_fraction * $core_period}]
}

# Audio stream, clk_core
set audio_inputs  [get_ports {s_audio_data[*] s_audio_chan[*] s_audio_valid}]
set audio_outputs [get_ports s_audio_ready]
set_input_delay  {*}$core_outside -max $audio_budget $audio_inputs
set_input_delay  {*}$core_outside -min 0.0 $audio_inputs
set_output_delay {*}$core_outside -max $audio_budget $audio_outputs
set_output_delay {*}$core_outside -min 0.0 $audio_outputs

# AXI4-Lite, clk_cfg
set axi_inputs  [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
                            s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                            s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay  {*}$cfg_outside -max $axi_budget $axi_inputs
set_input_delay  {*}$cfg_outside -min 0.0 $axi_inputs
set_output_delay {*}$cfg_outside -max $axi_budget $axi_outputs
set_output_delay {*}$cfg_outside -min 0.0 $axi_outputs

# PWM levels and fine codes, clk_core
set pwm_outputs [get_ports {pwm_level[*] pwm_fine[*]}]
set_output_delay {*}$core_outside -max $pwm_budget $pwm_outputs
set_output_delay {*}$core_outside -min 0.0 $pwm_outputs

# Rail bitstreams, clk_rail
set rail_inputs [get_ports {rail_bits[*]}]
set_input_delay {*}$rail_outside -max $rail_budget $rail_inputs
set_input_delay {*}$rail_outside -min 0.0 $rail_inputs

# Scan ports, clk_core
# The specification budgets the scan ports in shift mode only. In functional
# mode scan_en deselects every scan data pin, and the gate that the layout
# puts before each scan_out holds it at 0.
if {$mode ne "func"} {
    set scan_inputs [get_ports {scan_in[*] scan_en}]
    if {$mode eq "flow"} {
        lappend scan_inputs {*}[get_ports scan_mode]
    }
    set scan_outputs [get_ports {scan_out[*]}]
    set_input_delay  {*}$core_outside -max $scan_budget $scan_inputs
    set_input_delay  {*}$core_outside -min 0.0 $scan_inputs
    set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
    set_output_delay {*}$core_outside -min 0.0 $scan_outputs
}
if {$mode eq "func"} {
    # Functional mode: scan inputs unused
    set_case_analysis 0 [get_ports {scan_in[*]}]
}

# =============================================================================
# Resets
# =============================================================================

set core_reset [get_ports rst_core_n]
set cfg_reset  [get_ports rst_cfg_n]
set rail_reset [get_ports rst_rail_n]

# Each reset port is data of its own clock. In shift mode the synchronizers
# are bypassed and the tester times the port at the scan budget. Otherwise
# the reset is asynchronous, its delay counts from the port, and the bound
# below replaces the clocked check.
if {$mode ne "shift"} {
    set reset_budget 0.0
}
set_input_delay {*}$core_outside -max $reset_budget $core_reset
set_input_delay {*}$core_outside -min 0.0 $core_reset
set_input_delay {*}$cfg_outside -max $reset_budget $cfg_reset
set_input_delay {*}$cfg_outside -min 0.0 $cfg_reset
set_input_delay {*}$rail_outside -max $reset_budget $rail_reset
set_input_delay {*}$rail_outside -min 0.0 $rail_reset

# Outside shift mode each reset reaches its two-flop synchronizer, and
# rst_core_n also the asynchronous clear of the PWM output registers, within
# one core period. The clear is released while the synchronized reset still
# holds those registers low, so removal is not timed.
if {$mode ne "shift"} {
    set reset_bound $core_period
    set reset_ports [list $core_reset $cfg_reset $rail_reset]
    # Asynchronous reset ports: bounded delay, no clocked setup check
    set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports
    # Asynchronous reset ports: no hold or removal check
    set_false_path -hold -from $reset_ports
}

# =============================================================================
# Rail crossing
# =============================================================================

# Rail words cross from clk_rail to clk_core held for a whole decimation
# period and are taken on a synchronized toggle, so the words and the toggle
# are bounded to one core period. In shift mode one tester clock drives all
# three ports, and the crossing is an ordinary synchronous path.
if {$mode ne "shift"} {
    set crossing_bound $core_period
    # Rail words and toggle: bounded delay, no clocked setup check
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_rail] -to [get_clocks clk_core]
    # Rail words and toggle: no hold check across the asynchronous clocks
    set_false_path -hold -from [get_clocks clk_rail] -to [get_clocks clk_core]
}
