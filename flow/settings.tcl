# =============================================================================
# settings.tcl -- kit paths and figures shared by every stage
# =============================================================================

# Every stage runs from the repository root with these environment variables:
# IN (previous checkpoint), OUT (this checkpoint), THREADS.

set design jargeau_pwm

# Threads
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
} else {
    set threads 4
}
if {[info commands set_thread_count] ne ""} {
    set_thread_count $threads
}

# Kit
set pdk_dir      $::env(PDK_ROOT)/ihp-sg13g2
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_dir  $pdk_dir/libs.ref/sg13g2_stdcell
set sram_dir     $pdk_dir/libs.ref/sg13g2_sram

set tech_lef     $stdcell_dir/lef/sg13g2_tech.lef
set stdcell_lef  $stdcell_dir/lef/sg13g2_stdcell.lef
set stdcell_gds  $stdcell_dir/gds/sg13g2_stdcell.gds

# Wire R and C of the estimates, fitted to the kit's extraction of this
# block (runs/correlation.rst)
set rc_script    flow/wire_rc.tcl

# Corners
# The SRAM views of the fast corner are characterized at -55 C, the cells at -40 C.
set corners {slow typical fast}
set stdcell_lib(slow)    $stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set stdcell_lib(typical) $stdcell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set stdcell_lib(fast)    $stdcell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_corner(slow)    slow_1p08V_125C
set sram_corner(typical) typ_1p20V_25C
set sram_corner(fast)    fast_1p32V_m55C

# SRAMs
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set sram_lefs {}
set sram_gds {}
foreach master $sram_masters {
    lappend sram_lefs $sram_dir/lef/$master.lef
    lappend sram_gds  $sram_dir/gds/$master.gds
}
foreach corner $corners {
    set sram_libs($corner) {}
    foreach master $sram_masters {
        lappend sram_libs($corner) $sram_dir/lib/${master}_$sram_corner($corner).lib
    }
}

# Cells that no stage may use
# The kit's own list for its flow: both clock gates, the bus keeper and the
# drive-2 reset flop. The design's clock gates are instantiated behind
# their wrapper, which a dont-use does not touch.
set kit_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Synthesis
# ABC maps for delay at the core period.
set core_period_ns  7.3982
set abc_driver_cell sg13g2_buf_4
set port_buffer     {sg13g2_buf_1 A X}
set tie_high        {sg13g2_tiehi L_HI}
set tie_low         {sg13g2_tielo L_LO}
set clock_gate_cell sg13g2_slgcp_1

# Constraints
set sdc_file constraints/jargeau_pwm.sdc

# Longest net that repair leaves unbuffered
# Repair judges the nets that it builds on a route that does not exist yet
# (EST-0027 after routing), so long nets are cut by length as well. A
# sg13g2_buf_2 at the slow corner drives about 185 fF within the SRAM
# inputs' 0.595 ns slew limit (plan, section 9.3); 500 um of wire leave
# room for the pins, antenna diodes and the kit update's 10% more wire
# capacitance.
set max_wire_length_um 500

# Repair margins against sign-off's own extraction
# Used by the repair stage and by the ECO. The setup margin covers what the
# repair stage's reroute takes: on run P5 the worst path lost 0.19 ns
# between the repair's estimate and the final extraction. Hold moved by
# 0.006 ns there on run P6, and sign-off read hold 0.016 to 0.036 ns above
# the repair stage's extraction (runs/correlation.rst). The shift mode
# gets a larger hold margin for the scan paths. The slew and capacitance
# margins cover the same gap for the electrical limits, which run P5
# missed by up to 8% (slew) and 3% (an SRAM output's capacitance).
set repair_setup_margin_ns       0.20
set repair_hold_margin_ns        0.01
set repair_shift_hold_margin_ns  0.10
set repair_slew_margin_pct       10
set repair_capacitance_margin_pct 10

# Fill, placed before detailed routing
# Decap cells take every gap of four sites or more, filler cells the rest.
# The block switches about 290 pF a cycle (plan, section 9.2), more than
# the free sites can hold as decap, so the decap density is the largest
# that the free sites give.
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# TopMetal1 supply stripes, VDD and VSS alternating every half pitch
# The floorplan keeps edge pins clear of them, since each stripe drops a
# via stack to the edge rows' Metal1 rails.
set top_stripe_width  2.2
set top_stripe_pitch  37.8
set top_stripe_offset 10.0
