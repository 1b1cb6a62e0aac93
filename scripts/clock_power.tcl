# =============================================================================
# clock_power.tcl -- clock tree power and tree buffers by level
# =============================================================================
#
# Estimates the clock network's power of a database at the typical corner on
# a workload's activity, to compare clock trees before sign-off measures
# them. Sign-off's power check gives the figure of record; this script gives
# the same split (report_power's clock group) on placement estimates or on a
# SPEF, so that a tree can be judged at the tree stage.
#   IN=build/jargeau_pwm/6_cts.odb ACTIVITY=<activity.tcl of a sign-off run> \
#       [SPEF=<typical-corner SPEF>] openroad -exit -no_init scripts/clock_power.tcl
# ACTIVITY is the activity file that a sign-off run writes
# (build/signoff/<name>/activity/activity.tcl): one Tcl array entry per pin
# or port name, {density duty}. Pins that it does not name, such as the
# pins of new tree buffers, take the activity that the timer propagates
# from the clocks.
# It prints the clock group's internal, switching, leakage and total power
# in mW, then the tree buffers of every clock by level and master.

foreach variable {IN ACTIVITY} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        error "clock_power.tcl: set $variable to an existing file"
    }
}
if {[info exists ::env(SPEF)] && ![file exists $::env(SPEF)]} {
    error "clock_power.tcl: no SPEF $::env(SPEF)"
}

source flow/settings.tcl
set power_corner typical
read_liberty $stdcell_lib($power_corner)
foreach sram_lib $sram_libs($power_corner) {
    read_liberty $sram_lib
}
read_db $::env(IN)
source $rc_script
source scripts/clock_report.tcl

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics "SPEF $::env(SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

# Activity of the workload
namespace eval ::so {}
source $::env(ACTIVITY)
set annotated 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_pin_activity $pin {*}$::so::activity($name)
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_input_port_activity $port {*}$::so::activity($name)
        incr annotated
    }
}
if {$annotated == 0} {
    error "clock_power.tcl: no pin or port of the activity file is in the design"
}

puts "clock power, typical corner, functional mode, $parasitics"
puts "pins and ports annotated: $annotated"
with_output_to_variable power_report {
    report_power -digits 6
}
set clock_found 0
foreach line [split $power_report \n] {
    if {[regexp {^(Clock|Total)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)} \
             $line -> group internal switching leakage total]} {
        puts [format "%-6s internal %7.3f mW  switching %7.3f mW  leakage %7.4f mW  total %7.3f mW" \
            $group [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
            [expr {$total * 1e3}]]
        if {$group eq "Clock"} {
            set clock_found 1
        }
    }
}
if {!$clock_found} {
    error "clock_power.tcl: report_power gave no clock group"
}

# Tree buffers by clock, level and master
set counts [dict create]
dict for {name info} [dict get [clock_tree_cells] buffers] {
    dict incr counts [list [dict get $info clock] [dict get $info level] [dict get $info master] \
        [expr {[dict get $info leaf] ? "leaf" : "trunk"}]]
}
puts "tree buffers: clock level master kind count"
set total 0
foreach key [lsort -dictionary [dict keys $counts]] {
    puts "  [join $key { }] [dict get $counts $key]"
    incr total [dict get $counts $key]
}
puts "tree buffers: $total"
