# =============================================================================
# meco_trial_route.tcl -- trial route of a change list by plain incremental ECO
# =============================================================================

# A trial, not the stage: it applies a change list to release 1.2's
# kit-update ECO database, destroys the wires of every changed net and
# routes them with the router's incremental mode, which may also move the
# wires of untouched nets. It writes the database and DEF for a trial
# sign-off, and the changed nets' names. Run from the repository root:
#   CHANGES=eco/clip_change_list.txt OUT=build/meco_trial/trial \
#       openroad -exit -no_init -threads 8 eco/meco_trial_route.tcl

set start_db  build/jargeau_pwm/eco/10_eco.odb
set out_base  $::env(OUT)
set stage_start [clock seconds]
file mkdir [file dirname $out_base]

read_db $start_db
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Routing layers and adjustments of eco/10_eco.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layers adjustment} {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15} {
    set_global_routing_layer_adjustment $layers $adjustment
}
set sram_metal4_adjustment 1.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    set_global_routing_region_adjustment $area -layer Metal4 -adjustment $sram_metal4_adjustment
}
global_route -start_incremental

# Change list
# A spare and its tie net are dont-touch; both are released for the edit.
set changed [dict create]
proc changed_net {name} {
    global block changed
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match clip_* $name]} {
            error "meco_trial_route: no net $name"
        }
        set net [odb::dbNet_create $block $name]
    }
    $net setDoNotTouch 0
    dict set changed $name $net
    return $net
}
proc pin_of {instance pin} {
    global block
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "meco_trial_route: no instance $instance"
    }
    $inst setDoNotTouch 0
    return [$inst findITerm $pin]
}

set channel [open $::env(CHANGES)]
set line_number 0
foreach line [split [read $channel] \n] {
    incr line_number
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
        continue
    }
    switch [lindex $words 0] {
        connect {
            lassign $words - instance pin name
            set iterm [pin_of $instance $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                changed_net [$old getName]
                $iterm disconnect
            }
            $iterm connect [changed_net $name]
        }
        splice {
            lassign $words - instance pin old_name new_name
            set iterm [pin_of $instance $pin]
            set old [$iterm getNet]
            if {$old eq "NULL" || [$old getName] ne $old_name} {
                error "meco_trial_route: $instance/$pin is not on $old_name"
            }
            changed_net $old_name
            $iterm disconnect
            $iterm connect [changed_net $new_name]
        }
        net {
        }
        default {
            error "meco_trial_route: $::env(CHANGES):$line_number: unparsed line"
        }
    }
}
close $channel
puts "meco_trial_route: [dict size $changed] changed nets"

# Route the changed nets
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set router_end_iteration 30
detailed_route -output_drc ${out_base}_drc.rpt -verbose 1 -droute_end_iter $router_end_iteration

set channel [open ${out_base}_changed.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
write_db ${out_base}.odb
write_def ${out_base}.def
check_antennas -report_file ${out_base}_antenna.rpt
puts "meco_trial_route: [expr {[clock seconds] - $stage_start}] s"
