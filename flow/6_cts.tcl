# =============================================================================
# 6_cts.tcl -- clock trees, clock balancing, timing repair
# =============================================================================

source flow/settings.tcl
read_db $::env(IN)
source flow/corners.tcl
source scripts/utilization.tcl
source scripts/banned_cells.tcl
source scripts/clock_report.tcl

set block      [ord::get_db_block]
set dbu        [$block getDefUnits]
set report_dir [file dirname $::env(OUT)]/reports
file mkdir $report_dir
set stage_start [clock seconds]

# Constraints of the functional mode for the tree
set ::SIGNOFF_MODE func
read_sdc $sdc_file

# Cells that repair may not use
# As in placement: the kit's unusable cells and the three that the kit
# update bans.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_dont_use {sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_a221oi_1}

# Signals and clocks on Metal2 to Metal5
set bottom_layer Metal2
set top_layer    Metal5
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

# =============================================================================
# Clock trees
# =============================================================================

# Tree settings
# The kit's Liberty limits every pin to a fanout of 8, clock nets too, so
# leaf clusters hold at most 8 sinks. The root needs a buffer distance, or
# the trunk from the port to the first branch stays one long net. Dummy
# loads are left out, since the builder finds no layout for them here
# (CTS-0118).
set clock_buffers      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set root_buffer        sg13g2_buf_16
set cluster_size       8
set cluster_diameter   60
set buffer_distance_um 100

# Each port roots its own tree: clk_core on the north edge beside the
# keep-out, clk_cfg on the north edge west of it, clk_rail on the south edge.
# The SRAM clock pins hang on clk_core ahead of every clock gate.
set clock_ports {clk_core clk_cfg clk_rail}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock port $port is missing or unconnected"
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_net [[$inst findITerm A_CLK] getNet]
    if {$clock_net eq "NULL" || [$clock_net getName] ne "clk_core"} {
        error "SRAM [$inst getName] is not clocked by the ungated clk_core net"
    }
}

repair_clock_inverters
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $buffer_distance_um \
    -dont_use_dummy_load \
    -repair_clock_nets

# Propagated clocks, port budgets from the mean arrival
# The SDC sets each port budget against the register nearest the mean clock
# arrival once the tree is built, so it is read again here.
set ::clock_tree_built 1
read_sdc $sdc_file

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Clock balance
# =============================================================================

# clk_cfg and clk_core are timed as synchronous, and the chip aligns them at
# the block's pins. In shift mode one tester clock drives all three clock
# ports, so clk_rail must arrive with clk_core as well. The earlier tree of
# each pair gets a chain of buffers at its root, so that its mean arrival at
# the crossing registers comes within half a buffer delay of clk_core's at
# the slow corner. The first buffer of a chain adds less than the rest,
# since it also unloads the port's driver, so the delay of one buffer is
# taken from the second.
set balance_corner  slow_1p08V_125C
set balance_buffer  sg13g2_buf_8
set balance_limit   40
set balance_log     [open $report_dir/6_cts_balance.rpt w]

proc clock_difference {clock crossing} {
    global balance_corner balance_log
    set clock_mean [mean_pin_latency $clock   [dict get $crossing $clock]  $balance_corner]
    set core_mean  [mean_pin_latency clk_core [dict get $crossing clk_core] $balance_corner]
    set difference [expr {$core_mean - $clock_mean}]
    puts $balance_log [format "%-8s %6.3f ns  clk_core %6.3f ns  difference %6.3f ns" \
        $clock $clock_mean $core_mean $difference]
    return $difference
}

proc add_balance_buffers {clock count} {
    global block dbu balance_buffer balance_log
    set port     [$block findBTerm $clock]
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set x        [expr {[$port_box xCenter] / double($dbu)}]
    set y        [expr {[$port_box yCenter] / double($dbu)}]
    set inward   [expr {$y > [[$block getCoreArea] yCenter] / double($dbu) ? -10.0 : 10.0}]
    for {set index 0} {$index < $count} {incr index} {
        # Buffer and net take different names: a Verilog reader refuses a
        # cell that has the name of a net.
        set name ${clock}_balance_[incr ::balance_count]
        insert_buffer -net [[$port getNet] getName] -buffer_cell $balance_buffer \
            -location [list $x [expr {$y + $inward}]] -buffer_name $name -net_name ${name}_net
    }
    puts $balance_log "$count buffers added at $clock"
    detailed_placement
    estimate_parasitics -placement
}

set balance_count 0
foreach clock {clk_cfg clk_rail} {
    set crossing [crossing_clock_pins $clock clk_core]
    puts $balance_log "$clock crossing registers: [llength [dict get $crossing $clock]],\
        clk_core [llength [dict get $crossing clk_core]]"
    set difference [clock_difference $clock $crossing]
    if {$difference < 0} {
        error "$clock arrives after clk_core, and clk_core gets no balance buffers"
    }
    if {$difference < 0.05} {
        continue
    }
    add_balance_buffers $clock 1
    set first [clock_difference $clock $crossing]
    add_balance_buffers $clock 1
    set second [clock_difference $clock $crossing]
    set buffer_delay [expr {$first - $second}]
    puts $balance_log [format "one buffer adds %.3f ns" $buffer_delay]
    # A clump of buffers adds a little more each than the second did, so
    # the chain is built one short and the last buffer added only if the
    # remainder exceeds half a buffer delay.
    set count [expr {int(round($second / $buffer_delay)) - 1}]
    if {$balance_count + $count + 1 > $balance_limit} {
        error "clock balance needs [expr {$balance_count + $count + 1}] buffers, more than $balance_limit"
    }
    if {$count > 0} {
        add_balance_buffers $clock $count
        set remainder [clock_difference $clock $crossing]
        if {$remainder > $buffer_delay / 2} {
            add_balance_buffers $clock 1
            clock_difference $clock $crossing
        }
    }
}
puts $balance_log "balance buffers: $balance_count"
close $balance_log

# Repair leaves the chains as they are
set balance_buffers [get_cells -quiet *_balance_*]
set_dont_touch $balance_buffers

# =============================================================================
# Timing repair
# =============================================================================

# Hold in the flow mode first
# The flow mode leaves scan_en and scan_mode free, so hold repair covers the
# shift paths and the reset bypass as well as the functional paths. Its
# setup is not repaired: scan_mode there switches at the core period, which
# no mode does. The functional mode then adds its case analysis on top.
# The hold margin covers the gap between these estimates and extracted
# parasitics, which a margin of 0.03 ns did not.
set setup_margin 0.0
set hold_margin  0.05
unset ::SIGNOFF_MODE
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
read_sdc $sdc_file
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin $hold_margin

# Setup at the slow corner, hold again, in the functional mode
# Placement estimates read slower than routed parasitics, so setup is not
# pushed past zero here.
set ::SIGNOFF_MODE func
read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# The balance buffers are released again, since global_connect skips a
# cell marked do-not-touch and would leave its supply pins open.
unset_dont_touch $balance_buffers

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $::env(OUT)
set stage_seconds [expr {[clock seconds] - $stage_start}]

# =============================================================================
# Reports
# =============================================================================

# Worst slack by corner, functional mode
set timing [open $report_dir/6_cts_timing.rpt w]
puts $timing "stage run time $stage_seconds s at $threads threads"
puts $timing "Placement estimates, functional mode"
foreach {corner check} {slow_1p08V_125C max slow_1p08V_125C min fast_1p32V_m40C max
                        fast_1p32V_m40C min typ_1p20V_25C max} {
    puts $timing [format "  %-16s %-5s worst %8.3f ns  total %9.3f ns" $corner \
        [dict get {max setup min hold} $check] \
        [worst_slack -corner $corner -$check] [total_negative_slack -corner $corner -$check]]
}
close $timing
report_checks -scenes slow_1p08V_125C -path_delay max -group_path_count 10 \
    -fields {slew capacitance fanout} -digits 3 >> $report_dir/6_cts_timing.rpt
report_checks -scenes fast_1p32V_m40C -path_delay min -group_path_count 5 \
    -digits 3 >> $report_dir/6_cts_timing.rpt

# Clock trees
report_cts -out_file $report_dir/6_cts_tree.rpt
set channel [open $report_dir/6_cts_clocks.rpt w]
report_clock_tree_figures $channel
close $channel

# Utilization and banned cells
set channel [open $report_dir/6_cts_utilization.rpt w]
report_block_utilization $block $channel
close $channel
set channel [open $report_dir/6_cts_banned_cells.rpt w]
report_banned_cells $block $channel
close $channel
