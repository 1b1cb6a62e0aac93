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
set_dont_use $kit_dont_use

# Signals and clocks on Metal2 to Metal5
set bottom_layer Metal2
set top_layer    Metal5
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

# =============================================================================
# Clock trees
# =============================================================================

# Tree plan
# Buffers are sized by the load they drive. A leaf driver carries at most
# 8 register clock pins within 60 um, about 40 fF, which sg13g2_buf_4
# drives with a 60 ps edge at the typical corner (the specification's clock
# slew limit is 150 ps). Trunk segments carry up to 200 um of wire and two
# branches, about 60 fF, for sg13g2_buf_8.
# The builder takes its root buffer for each subtree's top, for the delay
# buffers that it puts ahead of early branches and for the last level
# above the leaves. As sg13g2_buf_16 (release 1.0, run P13) these were 435
# of clk_core's 1,228 tree buffers, 205 of them driving registers, and the
# clock took 15.1 mW of 44.9 mW on the workload. The root buffer is
# therefore the leaf buffer: delay buffers stay small, and the steps below
# size each other buffer to its load (trials A to F of runs/clock_tree.rst,
# section 11).
# Sinks per leaf and cluster diameter, from the leaf's drive: sg13g2_buf_4
# at the slow corner gives 0.03 ns plus 1.45 ps a fF of slew (its Liberty
# table at 0.1 ns of input slew). Eight register clock pins take 22 fF.
# Within a 60 um cluster the leaf net routes to at most about 3 times its
# 120 um span (runs/clock_tree.rst, section 10.3), about 50 fF of wire, so
# the leaf's slew stays near 0.14 ns, inside the repair stage's 0.17 ns. A
# wider cluster would not save leaves: Liberty's fanout limit of 8 binds
# first, and the 6,363 registers behind the three clock ports and the 35
# gates need at least 819 leaves at 8 each (run P13's clock report).
# The kit's Liberty limits every pin to a fanout of 8, clock nets too, so
# leaf clusters hold at most 8 sinks. The root needs a buffer distance, or
# the trunk from the port to the first branch stays one long net; 200 um in
# place of 100 took the register tree from 12 or 13 buffers between port
# and register to 8 or 9. Dummy loads are left out, since the builder finds
# no layout for them here (CTS-0118).
set trunk_buffers      {sg13g2_buf_4 sg13g2_buf_8}
set leaf_buffer        sg13g2_buf_4
set root_buffer        sg13g2_buf_4
set cluster_size       8
set cluster_diameter   60
set buffer_distance_um 200
# SRAM and clock gate clusters: the builder's default of 833 um put three
# SRAM pins 619 um apart under one sg13g2_buf_4 leaf on run P8, which the
# repair stage then had to buffer (runs/clock_tree.rst, section 10.4). The
# register clusters' diameter serves them too.
set macro_cluster_diameter 60

# Goals of the tree, checked at the slow corner on placement estimates
# Skew goal: the spread of clk_core's register latencies, 4% of the period
# (P6: 0.42 ns on these estimates of its final database, 0.53 ns on
# extraction).
# SRAM bound: each SRAM clock pin within this of clk_core's mean register
# latency. The SRAMs get their own tree from the root, which the builder
# delays towards the register tree's latency; the trim below moves each pin
# that it leaves more than half a step off, where a buffer serves that pin
# alone. The bound is one and a half trim steps: pins that share their net
# stay as built, and P6 had them up to 0.16 ns late.
set balance_corner slow_1p08V_125C
set skew_goal      0.30
set sram_bound     0.20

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

# Clock gates beside their registers
# Placement leaves each gate between its enable logic and its registers, up
# to 360 um from the registers' centre (P6). Each gate moves to the centroid
# of the clock pins it drives, so that its subtree starts where its
# registers are; the enable path takes the distance instead, at the
# enable's single load.
proc gate_distance {inst x y} {
    global dbu
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    return [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]
}

# Loads of a net: its input pins
proc net_input_pins {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Centroid of iterms in database units
proc iterm_centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

set gate_log [open $report_dir/6_cts_gates.rpt w]
puts $gate_log [format "%-56s %6s %9s %9s" gate sinks "before um" "after um"]
set gates_moved 0
set moved_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} {
        continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        error "clock gate [$inst getName] has no output net"
    }
    set sinks [net_input_pins [$output getNet]]
    if {![llength $sinks]} {
        error "clock gate [$inst getName] drives no clock pin"
    }
    set box    [$inst getBBox]
    lassign [iterm_centroid $sinks] centre_x centre_y
    set before [gate_distance $inst $centre_x $centre_y]
    $inst setLocation [expr {$centre_x - [$box getDX] / 2}] [expr {$centre_y - [$box getDY] / 2}]
    lappend moved_gates [list $inst [llength $sinks] $before $centre_x $centre_y]
    incr gates_moved
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach entry $moved_gates {
    lassign $entry inst sinks before centre_x centre_y
    set after [gate_distance $inst $centre_x $centre_y]
    puts $gate_log [format "%-56s %6d %9.1f %9.1f" [$inst getName] $sinks $before $after]
}
puts $gate_log "clock gates moved: $gates_moved"
close $gate_log
estimate_parasitics -placement

repair_clock_inverters
clock_tree_synthesis \
    -buf_list $trunk_buffers \
    -root_buf $root_buffer \
    -sink_clustering_buffer $leaf_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -macro_clustering_max_diameter $macro_cluster_diameter \
    -distance_between_buffers $buffer_distance_um \
    -dont_use_dummy_load \
    -repair_clock_nets

# Propagated clocks, port budgets from the mean arrival
# The SDC sets each port budget against the register nearest the mean clock
# arrival once the tree is built, so it is read again here.
set ::clock_tree_built 1
read_sdc $sdc_file

detailed_placement
estimate_parasitics -placement

# =============================================================================
# Leaf buffers at their sinks
# =============================================================================

# The builder legalizes its leaf buffers where the rows allow, and on run
# P8 it left three of them 188 um to 195 um from their registers, across a
# history SRAM row. Routed round the SRAM, each leaf net was 2.6 to 3.1
# times its span, and the repair stage buffered its pins, a level that
# nothing balanced (runs/clock_tree.rst, section 10.3). Each buffer that
# drives only sinks and lies more than leaf_move_um from their centroid
# moves to it. A net that drives both buffers and registers gives its
# registers a leaf buffer of their own at their centroid, so that every
# register hangs on a leaf of the same kind. Both come before the trim,
# which balances the result.
set leaf_move_um 60
set split_buffer sg13g2_buf_4

# Loads of a buffer's output net: {sinks buffers registers}, each a list of
# iterms; a sink is any clock pin that is not a tree buffer's input, a
# register is a sink that is neither an SRAM nor a clock gate.
proc clock_net_loads {net} {
    global clock_gate_cell
    set sinks     {}
    set buffers   {}
    set registers {}
    foreach iterm [net_input_pins $net] {
        set master [[$iterm getInst] getMaster]
        set cell   [sta::find_liberty_cell [$master getName]]
        if {![$master isBlock] && $cell ne "" && [$cell is_buffer]} {
            lappend buffers $iterm
            continue
        }
        lappend sinks $iterm
        if {![$master isBlock] && [$master getName] ne $clock_gate_cell} {
            lappend registers $iterm
        }
    }
    return [list $sinks $buffers $registers]
}

set leaf_log [open $report_dir/6_cts_leaf_move.rpt w]
puts $leaf_log [format "%-56s %6s %9s %9s" buffer sinks "before um" "after um"]
set leaf_moves {}
dict for {name info} [dict get [clock_tree_cells] buffers] {
    set inst [$block findInst $name]
    set net  [[$inst getFirstOutput] getNet]
    lassign [clock_net_loads $net] sinks buffers registers
    if {[llength $buffers] || ![llength $sinks]} {
        continue
    }
    lassign [iterm_centroid $sinks] centre_x centre_y
    set before [gate_distance $inst $centre_x $centre_y]
    if {$before <= $leaf_move_um} {
        continue
    }
    set box [$inst getBBox]
    $inst setLocation [expr {$centre_x - [$box getDX] / 2}] [expr {$centre_y - [$box getDY] / 2}]
    lappend leaf_moves [list $inst [llength $sinks] $before $centre_x $centre_y]
}

# Nets that drive both buffers and registers
set split_count 0
dict for {name info} [dict get [clock_tree_cells] buffers] {
    set inst [$block findInst $name]
    set net  [[$inst getFirstOutput] getNet]
    lassign [clock_net_loads $net] sinks buffers registers
    if {![llength $buffers] || ![llength $registers]} {
        continue
    }
    lassign [iterm_centroid $registers] centre_x centre_y
    set split_name leafsplit_[incr split_count]
    set split_inst [odb::dbInst_create $block [[ord::get_db] findMaster $split_buffer] $split_name]
    set split_net  [odb::dbNet_create $block ${split_name}_net]
    $split_net setSigType CLOCK
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $split_net
    }
    [$split_inst findITerm A] connect $net
    [$split_inst findITerm X] connect $split_net
    set box [$split_inst getBBox]
    $split_inst setLocation [expr {$centre_x - [$box getDX] / 2}] [expr {$centre_y - [$box getDY] / 2}]
    $split_inst setPlacementStatus PLACED
    puts $leaf_log [format "%-56s %6d registers split from %s" $split_name [llength $registers] $name]
}
detailed_placement
foreach entry $leaf_moves {
    lassign $entry inst sinks before centre_x centre_y
    set after [gate_distance $inst $centre_x $centre_y]
    puts $leaf_log [format "%-56s %6d %9.1f %9.1f" [$inst getName] $sinks $before $after]
}
puts $leaf_log "leaf buffers moved: [llength $leaf_moves], leaf buffers added: $split_count"

# Tree buffers sized to their load
# Each buffer of the clock trees that the test accepts is swapped to the
# target master. The test is called with the buffer's master, its loads as
# clock_net_loads gives them, and its net's span in um; it returns the
# count of loads that the log gives, or 0 to keep the buffer. noun names
# those loads. Returns the count of buffers resized.
proc resize_tree_buffers {target noun test} {
    global block dbu leaf_log
    set resized 0
    dict for {name info} [dict get [clock_tree_cells] buffers] {
        set inst   [$block findInst $name]
        set master [[$inst getMaster] getName]
        set net    [[$inst getFirstOutput] getNet]
        lassign [clock_net_loads $net] sinks buffers registers
        set box    [$net getTermBBox]
        set span   [expr {([$box dx] + [$box dy]) / double($dbu)}]
        set loads  [{*}$test $master $sinks $buffers $registers $span]
        if {!$loads} {
            continue
        }
        if {![$inst swapMaster [[ord::get_db] findMaster $target]]} {
            error "clock tree buffer $name not resized to $target"
        }
        incr resized
        puts $leaf_log [format "%-56s %6d %s, %6.1f um: %s to %s" $name $loads $noun $span $master $target]
    }
    return $resized
}

# Leaf drivers sized to their load
# The builder drives some register groups straight from its root-size
# buffers, which it puts at the last level of its tree: on run P13 205
# sg13g2_buf_16 drove registers, each with 17 fF of input and about 17 uW
# of internal power at the typical corner on the workload, against 3.7 fF
# and 4.4 uW for a sg13g2_buf_4. A leaf driver that drives registers only,
# at most cluster_size of them within leaf_span_um, is sized down to the
# leaf buffer, which the tree plan above gives that load. The trim below
# balances the result.
set leaf_span_um 120

# A leaf driver of another master than the leaf buffer that drives
# registers only, at most cluster_size of them within leaf_span_um: its
# register count
proc oversized_leaf_driver {master sinks buffers registers span} {
    global leaf_buffer cluster_size leaf_span_um
    if {$master eq $leaf_buffer || [llength $buffers] || ![llength $registers]
        || [llength $registers] != [llength $sinks] || [llength $registers] > $cluster_size
        || $span > $leaf_span_um} {
        return 0
    }
    return [llength $registers]
}

set leaf_resized [resize_tree_buffers $leaf_buffer registers oversized_leaf_driver]
puts $leaf_log "leaf drivers sized down: $leaf_resized"

# Trunk drivers sized to their load
# With the leaf buffer as the builder's root buffer, its delay and last-level
# buffers are sg13g2_buf_4 too. A delay buffer drives one buffer input and
# keeps it. A buffer that drives trunk_fanout buffers or more, or a net
# longer than trunk_span_um, is sized up to sg13g2_buf_8, the trunk buffer
# of the tree plan: on trial D of runs/clock_tree.rst (section 11) such a
# sg13g2_buf_4 at the last level took 0.296 ns against 0.13 ns for the
# sg13g2_buf_8 above it, and its registers were the latest of the tree.
set trunk_fanout  3
set trunk_span_um 100
set trunk_buffer  sg13g2_buf_8

# A leaf-size buffer that drives buffers only, trunk_fanout of them or more
# or over more than trunk_span_um: its buffer count
proc undersized_trunk_driver {master sinks buffers registers span} {
    global leaf_buffer trunk_fanout trunk_span_um
    if {$master ne $leaf_buffer || [llength $sinks] || ![llength $buffers]
        || ([llength $buffers] < $trunk_fanout && $span <= $trunk_span_um)} {
        return 0
    }
    return [llength $buffers]
}

set trunk_resized [resize_tree_buffers $trunk_buffer buffers undersized_trunk_driver]
puts $leaf_log "trunk drivers sized up: $trunk_resized"
close $leaf_log
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Clock gate and SRAM trim
# =============================================================================

# The builder delays each gated branch and the SRAM tree towards the
# register tree's latency in steps of one root buffer, and leaves groups
# apart: in this plan's trial runs the gated groups' means lay 0.16 ns
# before to 0.15 ns after the ungated registers' mean, and the SRAM pins up
# to 0.23 ns after. Each group more than half a step from clk_core's
# ungated registers is moved by whole steps at its clock pin: an early one
# gets a chain of trim buffers, a late one loses buffers of the chain that
# serves its pin alone. The step is measured on each group's first move.
# One sg13g2_buf_4 at a gate or SRAM pin adds 0.12 to 0.14 ns at the slow
# corner, so the threshold is 0.065 ns.
set trim_buffer    sg13g2_buf_4
set trim_threshold 0.065
set trim_limit     60
set trim_log       [open $report_dir/6_cts_trim.rpt w]

# Mean latency of each group at the balance corner: clk_core's ungated
# registers (key clk_core), each clock gate's registers, each SRAM pin
proc group_latencies {} {
    global balance_corner
    set latencies [dict create]
    dict for {instance latency} [register_latencies clk_core $balance_corner] {
        dict set latencies [string map {\\ {}} $instance] $latency
    }
    set means [dict create]
    dict for {group members} [dict get [clock_tree_cells] members] {
        set values {}
        foreach member $members {
            if {[dict exists $latencies $member]} {
                lappend values [dict get $latencies $member]
            }
        }
        if {[llength $values]} {
            dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    dict for {instance corners} [sram_latencies] {
        dict set means $instance [dict get $corners $balance_corner]
    }
    if {![dict exists $means clk_core]} {
        error "no ungated clk_core register found"
    }
    return $means
}

# Clock pin of a group: a gate's CLK or an SRAM's A_CLK
proc group_clock_pin {group} {
    global block
    set inst [$block findInst $group]
    if {$inst eq "NULL"} {
        error "trim group $group has no instance"
    }
    set iterm [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "A_CLK" : "CLK"}]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "trim group $group has no connected clock pin"
    }
    return $iterm
}

# One trim buffer between a group's clock pin and its net, beside the pin
proc add_trim_buffer {group} {
    global block trim_buffer
    set iterm    [group_clock_pin $group]
    set name     trim_[incr ::trim_count]
    set net      [$iterm getNet]
    set inst     [odb::dbInst_create $block [[ord::get_db] findMaster $trim_buffer] $name]
    set trim_net [odb::dbNet_create $block ${name}_net]
    $trim_net setSigType CLOCK
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    $iterm connect $trim_net
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $trim_net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return 1
}

# The buffer that drives a group's clock pin alone is taken out, and the
# pin joins the buffer's input net; 0 where the pin shares its net
proc remove_chain_buffer {group} {
    set iterm  [group_clock_pin $group]
    set net    [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set inst [$driver getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {[llength [net_input_pins $net]] != 1 || $cell eq "" || ![$cell is_buffer]} {
        return 0
    }
    set input_net [[$inst findITerm A] getNet]
    $iterm disconnect
    $iterm connect $input_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::trim_removed
    return 1
}

# A pin that shares its net moves up one level instead: it leaves its
# driver's net for the driver's input net, if that net drives fewer than
# cluster_size pins and comes from a buffer. On the tree built with
# sg13g2_buf_8 at the root, the two copy-b history banks shared one leaf
# and arrived 0.283 ns after the register mean, where the SRAM bound is
# 0.20 ns (trial B of runs/clock_tree.rst, section 11).
proc hoist_clock_pin {group} {
    global cluster_size
    set iterm  [group_clock_pin $group]
    set net    [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set inst [$driver getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "" || ![$cell is_buffer]} {
        return 0
    }
    set input_net [[$inst findITerm A] getNet]
    set upper_driver [$input_net getFirstOutput]
    if {$upper_driver eq "NULL"} {
        return 0
    }
    set upper_cell [sta::find_liberty_cell [[[$upper_driver getInst] getMaster] getName]]
    if {$upper_cell eq "" || ![$upper_cell is_buffer]} {
        return 0
    }
    if {[llength [net_input_pins $input_net]] >= $cluster_size} {
        return 0
    }
    $iterm disconnect
    $iterm connect $input_net
    incr ::trim_hoisted
    dict set ::hoisted_groups $group 1
    return 1
}

# Move a group by one step: +1 later, -1 earlier
proc move_group {group direction} {
    if {$direction > 0} {
        return [add_trim_buffer $group]
    }
    if {[remove_chain_buffer $group]} {
        return 1
    }
    return [hoist_clock_pin $group]
}

proc write_groups {means title} {
    global trim_log
    set target [dict get $means clk_core]
    puts $trim_log "$title: clk_core ungated registers [format %.3f $target] ns"
    dict for {group mean} $means {
        if {$group ne "clk_core"} {
            puts $trim_log [format "  %-56s %7.3f ns  difference %7.3f ns" $group $mean [expr {$mean - $target}]]
        }
    }
}

set trim_count   0
set trim_removed 0
set trim_hoisted 0
set hoisted_groups [dict create]
set means  [group_latencies]
write_groups $means "as built"

# Late groups that share a branch
# A late group whose pin shares its net with other groups has no buffer of
# its own to lose, and its driver's input net is too full to take the pin.
# On run P19 twelve Farrow window gates hung four to a leaf under one
# branch, 0.13 ns to 0.18 ns late as built, and left the repair stage 0.17
# ns to 0.19 ns late on the extraction, which set clk_core's skew at 0.345
# ns (goal 0.30 ns). The builder had put a chain of single-load buffers
# above that branch. Where only late groups hang below such a buffer, no
# register and no other sink, and each is late by more than half the
# buffer's delay, the buffer is taken out: every group below moves one step
# earlier together. Its output's one load joins its input net. One buffer
# goes at a time, and the groups are measured again after each removal; at
# most shared_limit go in all.
set shared_limit 24

# Groups below a tree buffer, walking down through buffers to gate and SRAM
# clock pins; "" where a register or any other sink hangs below it
proc branch_groups {inst means} {
    set groups {}
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return ""
    }
    foreach iterm [net_input_pins [$output getNet]] {
        set load [$iterm getInst]
        set name [$load getName]
        if {[dict exists $means $name] && $name ne "clk_core"} {
            lappend groups $name
            continue
        }
        set cell [sta::find_liberty_cell [[$load getMaster] getName]]
        if {$cell eq "" || ![$cell is_buffer]} {
            return ""
        }
        set below [branch_groups $load $means]
        if {$below eq ""} {
            return ""
        }
        lappend groups {*}$below
    }
    return $groups
}

# Delay of a tree buffer at the balance corner, in ns
proc tree_buffer_delay {inst} {
    set name [$inst getName]
    set input  [get_property [get_pins $name/A] arrival_max_rise]
    set output [get_property [get_pins $name/X] arrival_max_rise]
    return [expr {$output - $input}]
}

# Single-load buffers above a group's pin whose branch holds only groups
# later than half the buffer's delay, up to the first that does not. Of
# these, the one nearest its load is taken out, since its load then takes
# the least new wire from the buffer above: on the first trial the
# branch's own level buffer went, the sg13g2_buf_4 above it then drove the
# level's wire, and the groups moved by 0.073 ns for a buffer delay of
# 0.130 ns. Returns {instance groups delay}, or "".
proc shared_chain_buffer {group means} {
    set target [dict get $means clk_core]
    set net    [[group_clock_pin $group] getNet]
    set best   ""
    set best_distance 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        if {$cell eq "" || ![$cell is_buffer]} {
            break
        }
        if {[llength [net_input_pins $net]] == 1} {
            set groups [branch_groups $inst $means]
            if {$groups eq ""} {
                break
            }
            set delay [tree_buffer_delay $inst]
            set earliest [tcl::mathfunc::min {*}[lmap member $groups {
                expr {[dict get $means $member] - $target}
            }]]
            if {$earliest <= $delay / 2.0} {
                break
            }
            set load [lindex [net_input_pins $net] 0]
            lassign [$inst getLocation] x y
            lassign [[$load getInst] getLocation] load_x load_y
            set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $inst $groups $delay]
                set best_distance $distance
            }
        } elseif {$best ne ""} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return $best
}

set shared_removed 0
while {$shared_removed < $shared_limit} {
    set target [dict get $means clk_core]
    set found ""
    dict for {group mean} $means {
        if {$group eq "clk_core" || $mean - $target <= $trim_threshold} {
            continue
        }
        set found [shared_chain_buffer $group $means]
        if {$found ne ""} {
            break
        }
    }
    if {$found eq ""} {
        break
    }
    lassign $found inst groups delay
    set output_net [[$inst getFirstOutput] getNet]
    set input_net  [[$inst findITerm A] getNet]
    set load       [lindex [net_input_pins $output_net] 0]
    set name       [$inst getName]
    $load disconnect
    $load connect $input_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr shared_removed
    estimate_parasitics -placement
    set after [group_latencies]
    set offsets_before [lmap member $groups {expr {[dict get $means $member] - $target}}]
    set offsets_after  [lmap member $groups {expr {[dict get $after $member] - [dict get $after clk_core]}}]
    puts $trim_log [format "shared branch: %s (%.3f ns) taken out above %d groups, late %.3f to %.3f ns before, %.3f to %.3f ns after" \
        $name $delay [llength $groups] \
        [tcl::mathfunc::min {*}$offsets_before] [tcl::mathfunc::max {*}$offsets_before] \
        [tcl::mathfunc::min {*}$offsets_after] [tcl::mathfunc::max {*}$offsets_after]]
    set means $after
}
if {$shared_removed} {
    write_groups $means "after shared branches"
}
# First move of each group away from the target, for the step
set moved [dict create]
set first_nets [dict create]
dict for {group mean} $means {
    set offset [expr {$mean - [dict get $means clk_core]}]
    if {$group eq "clk_core" || abs($offset) <= $trim_threshold} {
        continue
    }
    set direction [expr {$offset < 0 ? 1 : -1}]
    dict set first_nets $group [[[group_clock_pin $group] getNet] getName]
    if {[move_group $group $direction]} {
        dict set moved $group $direction
    } else {
        puts $trim_log [format "%s: %.3f ns late, no buffer serves its pin alone and no level above takes it; left as built" \
            $group $offset]
    }
}
if {[dict size $moved]} {
    detailed_placement
    estimate_parasitics -placement
    set after [group_latencies]
    dict for {group direction} $moved {
        set step   [expr {abs([dict get $after $group] - [dict get $means $group])}]
        set offset [expr {[dict get $after $group] - [dict get $after clk_core]}]
        if {$step < 0.01} {
            error "a trim move at $group changed its latency by [format %.3f $step] ns"
        }
        # Further steps the same way; -1 undoes the first move
        set count [expr {int(round(-$direction * $offset / $step))}]
        puts $trim_log [format "%s: one step %.3f ns, %d more" $group $step $count]
        # A first move past the target is taken back. A pin moved up a
        # level goes back to its net where it was nearer the target there:
        # on a trial of this stage a late gate 0.072 ns from the target moved
        # up by 0.308 ns, and a trim buffer in its place left it 0.105 ns
        # early.
        if {$count < 0} {
            if {![dict exists $::hoisted_groups $group]} {
                move_group $group [expr {-$direction}]
            } elseif {abs([dict get $means $group] - [dict get $means clk_core]) < abs($offset)} {
                # The first net is gone where another group's move in this
                # pass took out its buffer: an SRAM and its read gate shared
                # a leaf, the SRAM moved up, and the gate's chain buffer went.
                # A trim buffer then takes the group back instead.
                set first_net [$block findNet [dict get $first_nets $group]]
                if {$first_net eq "NULL"} {
                    add_trim_buffer $group
                    puts $trim_log "  $group: moved up past the target; its first net was taken out, so a trim buffer moves it back"
                    continue
                }
                set pin [group_clock_pin $group]
                $pin disconnect
                $pin connect $first_net
                incr trim_hoisted -1
                dict unset ::hoisted_groups $group
                puts $trim_log [format "  %s: moved up past the target; moved back, %.3f ns from the target" \
                    $group [expr {[dict get $means $group] - [dict get $means clk_core]}]]
            } else {
                puts $trim_log "  $group: moved up past the target, nearer it than before; kept"
            }
            continue
        }
        # A level higher up is not one step: once the group's pin has moved
        # up a level, each move is measured again, and the pin stops within
        # the threshold or before it overshoots. A move up that overshoots
        # by more than the pin was short before it is taken back. Before
        # the first move up, trim buffers and chain buffers are equal steps
        # and go in one run.
        for {set index 0} {$index < $count} {incr index} {
            set pin        [group_clock_pin $group]
            set net_before [$pin getNet]
            if {$direction < 0} {
                estimate_parasitics -placement
                set now [group_latencies]
                set offset_before [expr {[dict get $now $group] - [dict get $now clk_core]}]
            }
            if {![move_group $group $direction]} {
                puts $trim_log "  $group: no further buffer serves its pin alone and no level above takes it"
                break
            }
            if {![dict exists $::hoisted_groups $group]} {
                continue
            }
            estimate_parasitics -placement
            set now [group_latencies]
            set offset [expr {[dict get $now $group] - [dict get $now clk_core]}]
            puts $trim_log [format "  %s: moved up, %.3f ns from the target" $group $offset]
            if {abs($offset) <= $trim_threshold} {
                break
            }
            if {-$direction * $offset < 0} {
                if {[$pin getNet] ne $net_before && abs($offset) > abs($offset_before)} {
                    $pin disconnect
                    $pin connect $net_before
                    incr trim_hoisted -1
                    puts $trim_log [format "  %s: past the target; moved back, %.3f ns from the target" $group $offset_before]
                } else {
                    puts $trim_log "  $group: past the target; the last move is kept"
                }
                break
            }
        }
    }
    if {$trim_count > $trim_limit} {
        error "clock trim added $trim_count buffers, more than $trim_limit"
    }
    detailed_placement
    estimate_parasitics -placement
    write_groups [group_latencies] "trimmed"
}
puts $trim_log "shared branch buffers removed: $shared_removed, trim buffers added: $trim_count, chain buffers removed: $trim_removed, pins moved up a level: $trim_hoisted"
close $trim_log

# =============================================================================
# Clock balance
# =============================================================================

# clk_cfg and clk_core are timed as synchronous, and the chip aligns them at
# the block's pins. In shift mode one tester clock drives all three clock
# ports, so clk_rail must arrive with clk_core as well. The earlier tree of
# each pair gets a chain of buffers at its root, so that its mean arrival at
# the crossing registers comes within the balance bound of its target at the
# slow corner. The first buffer of a chain adds less than the rest, since it
# also unloads the port's driver, so the delay of one buffer is taken from
# the second.
# The target is a lead over clk_core, not zero. Placement estimates read the
# long clk_core tree slower than extraction does, and the short chain-fed
# trees less so: on P6's final database clk_cfg reads 0.075 ns after
# clk_core at the crossing registers on these estimates and 0.163 ns after
# on extraction (clk_rail 0.068 and 0.156 ns). The lead takes that gap out.
# The chain moves in steps of one buffer delay (0.093 ns in P6) and ends
# within half a step; the bound adds 0.01 ns for the clump's spread.
set balance_buffer  sg13g2_buf_8
set balance_limit   40
set balance_lead    0.09
set balance_bound   0.06
set balance_log     [open $report_dir/6_cts_balance.rpt w]
puts $balance_log [format "target: clk_core minus clock %.3f ns, bound %.3f ns, slow corner" \
    $balance_lead $balance_bound]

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
    # Excess: delay still to add ahead of this clock's tree
    set excess [expr {[clock_difference $clock $crossing] - $balance_lead}]
    if {$excess < -$balance_bound} {
        error "$clock arrives after its target, and clk_core gets no balance buffers"
    }
    if {$excess <= $balance_bound} {
        continue
    }
    add_balance_buffers $clock 1
    set first [expr {[clock_difference $clock $crossing] - $balance_lead}]
    add_balance_buffers $clock 1
    set second [expr {[clock_difference $clock $crossing] - $balance_lead}]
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
        set remainder [expr {[clock_difference $clock $crossing] - $balance_lead}]
        if {$remainder > $buffer_delay / 2} {
            add_balance_buffers $clock 1
            clock_difference $clock $crossing
        }
    }
}
puts $balance_log "balance buffers: $balance_count"
close $balance_log

# Repair leaves the chains as they are
set balance_buffers [get_cells -quiet {*_balance_* trim_*}]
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
# parasitics: on run P6 this stage's view read hold up to 0.053 ns better
# than the final extraction (runs/correlation.rst).
set setup_margin 0.0
set hold_margin  0.06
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

# Goal and bounds of the tree at the balance corner
# The skew goal is reported. A missed bound stops the stage once every
# report is out.
set missed {}
puts $channel ""
puts $channel "Goal and bounds at $balance_corner, placement estimates"
set skew [clock_skew clk_core $balance_corner]
puts $channel [format "clk_core skew %.3f ns, goal %.3f ns: %s" $skew $skew_goal \
    [expr {$skew <= $skew_goal ? "met" : "missed"}]]
foreach clock {clk_cfg clk_rail} {
    set crossing   [crossing_clock_pins $clock clk_core]
    set clock_mean [mean_pin_latency $clock   [dict get $crossing $clock]  $balance_corner]
    set core_mean  [mean_pin_latency clk_core [dict get $crossing clk_core] $balance_corner]
    set difference [expr {$core_mean - $clock_mean}]
    set verdict [expr {abs($difference - $balance_lead) <= $balance_bound ? "met" : "MISSED"}]
    puts $channel [format "clk_core minus %s at the crossing registers %.3f ns, target %.3f +- %.3f ns: %s" \
        $clock $difference $balance_lead $balance_bound $verdict]
    if {$verdict ne "met"} {
        lappend missed "$clock balance"
    }
}
set core_mean [register_mean clk_core $balance_corner]
dict for {instance corners} [sram_latencies] {
    set difference [expr {[dict get $corners $balance_corner] - $core_mean}]
    set verdict [expr {abs($difference) <= $sram_bound ? "met" : "MISSED"}]
    puts $channel [format "SRAM %s minus clk_core mean %.3f ns, bound +- %.3f ns: %s" \
        $instance $difference $sram_bound $verdict]
    if {$verdict ne "met"} {
        lappend missed "SRAM $instance"
    }
}
close $channel

# Utilization and banned cells
set channel [open $report_dir/6_cts_utilization.rpt w]
report_block_utilization $block $channel
close $channel
set channel [open $report_dir/6_cts_banned_cells.rpt w]
report_banned_cells $block $channel
close $channel

if {[llength $missed]} {
    error "clock tree bounds missed: [join $missed {, }] (see 6_cts_clocks.rpt)"
}
