# =============================================================================
# meco_route.tcl -- route the changed nets with every other wire held
# =============================================================================

# Scratch session of eco/11_meco.tcl, run from the repository root:
#   DEF=patched.def NETS=nets.txt WIRES=wires.txt REPORT=reports/11_meco_route \
#       openroad -exit -no_init -threads 8 eco/meco_route.tcl
# It reads the kit's LEF and the patched DEF. NETS names the nets to
# route, one a line: "NAME route", a net without a wire, routed whole, or
# "NAME branch INSTANCE PIN [INSTANCE PIN ...]", a net that keeps its wire
# and gets a branch from those new pins to it. Every other signal net is
# made special, with its shapes as special wires, so that the router
# treats it as fixed metal (specification, section 10.11). A session
# from the database instead of the DEF stops in the detailed router
# (DRT-0053). Antenna violations are repaired by a change of layer, never
# a diode.
# Writes the new wires to WIRES (eco/meco_wires.tcl): each routed net's
# whole wire, each branched net's branch alone; and beside REPORT:
# _drc.rpt (router markers), _antenna.rpt, _nets.txt (one line a net:
# name, kind, new wire length in um, vias), _branch_ports.txt (the port
# of each branched net) and _summary.rpt.

source flow/settings.tcl
source eco/meco_wires.tcl

foreach variable {DEF NETS WIRES REPORT} {
    if {![info exists ::env($variable)]} {
        error "meco_route: set $variable"
    }
}
set report_base $::env(REPORT)
file mkdir [file dirname $report_base]
set session_start [clock seconds]
set step_times {}
proc step_done {name} {
    global step_times session_start
    lappend step_times $name [expr {[clock seconds] - $session_start}]
}

# Routing layers of the routing stage (flow/7_route.tcl); pins and their
# patches are on Metal1
set bottom_layer Metal2
set top_layer    Metal5
# The router stops after this many iterations (END_ITERATION, else 20):
# the stage releases held nets in what markers are left and routes
# again. On the first trial a marker that the router could not clear
# took 64 iterations and 13 minutes.
set router_end_iteration [expr {[info exists ::env(END_ITERATION)] ? $::env(END_ITERATION) : 20}]
# Antenna rounds: the violating nets routed again higher up
set antenna_rounds 3

# =============================================================================
# Design
# =============================================================================

read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

set routed   [dict create]
set branched [dict create]
set channel [open $::env(NETS)]
foreach line [split [string trim [read $channel]] \n] {
    set words [regexp -all -inline {\S+} $line]
    set name  [lindex $words 0]
    set kind  [lindex $words 1]
    set net   [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        error "meco_route: $name is not a signal net of $::env(DEF)"
    }
    if {$kind eq "route" && [llength $words] == 2} {
        if {[$net getWire] ne "NULL"} {
            error "meco_route: $name, to route, has a wire in $::env(DEF)"
        }
    } elseif {$kind eq "branch" && [llength $words] >= 4 && [llength $words] % 2 == 0} {
        if {[$net getWire] eq "NULL"} {
            error "meco_route: $name, to branch, has no wire in $::env(DEF)"
        }
        set pins {}
        foreach {inst_name pin} [lrange $words 2 end] {
            lappend pins [list $inst_name $pin]
        }
        dict set branched $name $pins
    } else {
        error "meco_route: $::env(NETS): line not understood: $line"
    }
    dict set routed $name $net
}
close $channel
if {[dict size $routed] == 0} {
    error "meco_route: $::env(NETS) names no net"
}

# A branched net keeps its wire as its own special wires, added after the
# global route, which skips a net with special wires. Its other pins
# leave it here, and a port on the wire segment nearest to the new pins
# (branch_target) gives the router its far end.
set branch_shapes [dict create]
set branch_count 0
set channel [open ${report_base}_branch_ports.txt w]
dict for {name pins} $branched {
    set net [$block findNet $name]
    set target [branch_target $net $pins]
    if {$target eq ""} {
        error "meco_route: $name has no wire segment on Metal2 to Metal5 for a branch"
    }
    dict set branch_shapes $name [wire_shapes $net]
    odb::dbWire_destroy [$net getWire]
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]] < 0} {
            $iterm disconnect
        }
    }
    set port [odb::dbBTerm_create $net meco_branch_[incr branch_count]]
    $port setIoType INOUT
    set pin [odb::dbBPin_create $port]
    lassign $target layer x1 y1 x2 y2
    odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
    puts $channel "meco_branch_$branch_count $name"
}
close $channel
set insts_before [llength [$block getInsts]]
step_done "design read"

# =============================================================================
# Held nets
# =============================================================================

# Every other signal net becomes special with its own shapes. The shapes
# are checked against odb's path iterator, which gives every segment and
# via but no patch.
set held_nets  0
set held_shapes 0
set patches    0
set mismatched {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
        continue
    }
    set shapes    [wire_shapes $net]
    set reference [path_shapes $net]
    set plain {}
    foreach shape $shapes {
        if {[lsearch -exact $reference $shape] < 0} {
            incr patches
        } else {
            lappend plain $shape
        }
    }
    if {[lsort $plain] ne [lsort $reference]} {
        lappend mismatched [$net getName]
    }
    incr held_shapes [hold_net $net]
    incr held_nets
}
if {[llength $mismatched] > 0} {
    error "meco_route: [llength $mismatched] held nets' shapes differ from odb's, first [lindex $mismatched 0]"
}
step_done "held nets"

# =============================================================================
# Global route
# =============================================================================

# Layers and adjustments of the routing stage and the kit update's ECO
# (eco/10_eco.tcl): Metal4 over an SRAM is kept out of global routing,
# where its supply pins and the Metal5 straps leave no vertical track.
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}
set sram_metal4_adjustment   1.0
foreach {layers adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    set_global_routing_region_adjustment $area -layer Metal4 -adjustment $sram_metal4_adjustment
}
global_route -congestion_report_file ${report_base}_congestion.rpt -verbose
dict for {name shapes} $branch_shapes {
    add_special_wires [$block findNet $name] $shapes
}
step_done "global route"

# =============================================================================
# Detailed route and antennas
# =============================================================================

proc route_detailed {} {
    global report_base router_end_iteration
    detailed_route -output_drc ${report_base}_drc.rpt -verbose 1 \
        -droute_end_iter $router_end_iteration
}

# Markers, each counted once: after an antenna round the router's report
# lists some twice
proc marker_count {report} {
    return [llength [marker_nets $report]]
}

route_detailed
set markers [marker_count ${report_base}_drc.rpt]
step_done "detailed route"

# check_antennas judges only signal nets; the held ones are special. A
# violating net loses its wire and is routed again with Metal2 and Metal3
# nearly closed to the global router, so that its long runs go up to
# Metal4 and Metal5: a change of layer, no diode. The detailed router
# routes only the nets without a wire once the others have one.
# repair_antennas -jumper_only is not used: on the trial list it changed
# nothing on detailed wires, and on global routes it left more markers
# and antenna violations than these rounds (75 markers and 1 net against
# 65 and none).
set antenna_adjustments {Metal2 0.9 Metal3 0.9}
set antenna_counts [list [check_antennas -report_file ${report_base}_antenna.rpt]]
set antenna_repaired {}
for {set round 1} {[lindex $antenna_counts end] > 0 && $round <= $antenna_rounds} {incr round} {
    set names [antenna_nets ${report_base}_antenna.rpt]
    if {[llength $names] == 0} {
        error "meco_route: [lindex $antenna_counts end] antenna nets, none named in ${report_base}_antenna.rpt"
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![dict exists $routed $name]} {
            error "meco_route: antenna violation on $name, which is not routed here"
        }
        odb::dbWire_destroy [$net getWire]
        # A branched net's kept wire leaves it for the global route
        if {[dict exists $branched $name]} {
            foreach swire [$net getSWires] {
                odb::dbSWire_destroy $swire
            }
        }
        lappend antenna_repaired $name
    }
    foreach {layers adjustment} $antenna_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -allow_congestion
    foreach name $names {
        if {[dict exists $branched $name]} {
            add_special_wires [$block findNet $name] [dict get $branch_shapes $name]
        }
    }
    route_detailed
    set markers [marker_count ${report_base}_drc.rpt]
    lappend antenna_counts [check_antennas -report_file ${report_base}_antenna.rpt]
}
if {[llength [$block getInsts]] != $insts_before} {
    error "meco_route: cells were added"
}
step_done "antennas"

# =============================================================================
# Wires and reports
# =============================================================================

set unrouted {}
set channel [open ${report_base}_nets.txt w]
dict for {name net} $routed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    set vias 0
    foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] ne "rect"} {
            incr vias
        }
    }
    puts $channel [format "%s %s %.2f %d" $name [expr {[dict exists $branched $name] ? "branch" : "route"}] \
        [expr {[wire_length $net] / double($dbu)}] $vias]
}
close $channel

set channel [open $::env(WIRES) w]
write_wires $channel [dict values $routed]
close $channel
step_done "wires written"

set channel [open ${report_base}_summary.rpt w]
puts $channel [format "%-36s %d" "nets routed whole" [expr {[dict size $routed] - [dict size $branched]}]]
puts $channel [format "%-36s %d" "nets branched" [dict size $branched]]
puts $channel [format "%-36s %d" "nets held as special wires" $held_nets]
puts $channel [format "%-36s %d (%d patches)" "held shapes" $held_shapes $patches]
puts $channel [format "%-36s %s" "routing layers" "$bottom_layer-$top_layer"]
puts $channel [format "%-36s %d" "nets left without a wire" [llength $unrouted]]
puts $channel [format "%-36s %d" "router markers" $markers]
puts $channel [format "%-36s %s" "antenna nets, each round" $antenna_counts]
puts $channel [format "%-36s %s" "nets routed again for antennas" [lsort -unique $antenna_repaired]]
puts $channel [format "%-36s %d s at %d threads" "session run time" \
    [expr {[clock seconds] - $session_start}] $threads]
foreach {name seconds} $step_times {
    puts $channel [format "  %-34s %6d s" "$name done at" $seconds]
}
close $channel

if {[llength $unrouted] > 0} {
    error "meco_route: [llength $unrouted] nets without a wire, first [lindex $unrouted 0]"
}
