# =============================================================================
# crossing_paths.tcl -- worst paths between clk_cfg and clk_core
# =============================================================================

# Environment: IN (routed database, with each corner's SPEF beside it as
# NAME.CORNER.spef), CORNER, MODE (func or shift), OUT (report file), and
# LIBERTY_DIR when the cell Liberty is read from copies of the kit's files
# under the same names (the ECO's kit update).

source flow/settings.tcl
read_db $::env(IN)

set corner    $::env(CORNER)
set mode      $::env(MODE)
set spef_file [file rootname $::env(IN)].$corner.spef
set report    $::env(OUT)

# Paths kept for each direction and check
set path_count 3

# Drivers without parasitics
# A driver whose net has no load, or that has no net, has no wire: on the
# final database of release 1.1 the two AXI address bits below the word on
# each channel (4) and the unused top byte of the four half-band history
# SRAMs (32); from release 1.2 also the outputs of the spare cells, which
# have no net (1,009 on run P20). Every other driver must have its wire in
# the SPEF; one without means a SPEF of another database, whose slacks
# would not be the layout's.
set unannotated_limit 0

# =============================================================================
# Liberty of the corner
# =============================================================================

set library ""
foreach name $corners {
    if {[string match *_$corner.lib $stdcell_lib($name)]} {
        set library $name
    }
}
if {$library eq ""} {
    error "crossing_paths.tcl: no cell Liberty of corner $corner in flow/settings.tcl"
}

set cell_liberty $stdcell_lib($library)
if {[info exists ::env(LIBERTY_DIR)] && $::env(LIBERTY_DIR) ne ""} {
    set cell_liberty $::env(LIBERTY_DIR)/[file tail $cell_liberty]
    if {![file exists $cell_liberty]} {
        error "crossing_paths.tcl: no copy of [file tail $stdcell_lib($library)] in $::env(LIBERTY_DIR)"
    }
}

# One corner per session
# Sign-off times one corner at a time. Loaded together, the corners can
# share clock latencies, and a crossing's two clocks would then be timed
# at different corners.
define_corners $corner
read_liberty $cell_liberty
foreach sram_lib $sram_libs($library) {
    read_liberty $sram_lib
}

# =============================================================================
# Parasitics and constraints
# =============================================================================

read_spef $spef_file
# One report gives the count of drivers without parasitics and their names
sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "crossing_paths.tcl: no annotation count in: $annotation"
}
set unloaded 0
set loaded_names {}
# The list names one driver a line after its count, up to the count of
# partly annotated drivers
set listed [lrange [split [string trim $annotation] \n] 1 end]
set partial [lsearch -regexp $listed {^Found \d+ partially unannotated drivers}]
if {$partial < 0} {
    error "crossing_paths.tcl: no count of partly annotated drivers in the list"
}
foreach line [lrange $listed 0 [expr {$partial - 1}]] {
    set name [string trim $line]
    # The driver's net in the database: an instance pin's, or a port's
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        set db_net [[sta::sta_to_db_pin $pin] getNet]
    } else {
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm eq "NULL"} {
            error "crossing_paths.tcl: unannotated driver '$name' not found"
        }
        set db_net [$bterm getNet]
    }
    set loads 0
    if {$db_net ne "NULL"} {
        foreach iterm [$db_net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        foreach bterm [$db_net getBTerms] {
            incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
        }
    }
    if {$loads == 0} {
        incr unloaded
    } else {
        lappend loaded_names $name
    }
}
if {$unloaded + [llength $loaded_names] != $unannotated} {
    error "crossing_paths.tcl: $unannotated unannotated drivers counted, [expr {$unloaded + [llength $loaded_names]}] listed"
}
if {[llength $loaded_names] > $unannotated_limit} {
    error "crossing_paths.tcl: [llength $loaded_names] drivers with loads and without parasitics (limit $unannotated_limit) in $spef_file, first [lrange $loaded_names 0 4]"
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc_file

# =============================================================================
# Crossing paths
# =============================================================================

# find_timing_paths gives the worst paths between two clocks, where sign-off
# gives one path for each endpoint: a crossing into an endpoint whose worst
# path starts in its own domain shows only here.
set channel [open $report w]
puts $channel "crossing paths, corner $corner, mode $mode"
puts $channel "database $::env(IN)"
puts $channel "spef $spef_file, $unannotated unannotated drivers, [llength $loaded_names] of them with loads"
puts $channel "cell liberty $cell_liberty"
puts $channel [format "%-5s %-8s %-8s %9s  %-s" check from to slack "start -> end"]

set missing {}
foreach {from to} {clk_cfg clk_core clk_core clk_cfg} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
            -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 \
            -sort_by_slack]
        if {[llength $paths] == 0} {
            lappend missing "$check $from to $to"
            continue
        }
        foreach path $paths {
            set slack [get_property $path slack]
            set start [get_full_name [get_property $path startpoint]]
            set end   [get_full_name [get_property $path endpoint]]
            puts $channel [format "%-5s %-8s %-8s %+9.3f  %s -> %s" $check $from $to $slack $start $end]
        }
    }
}
close $channel

if {[llength $missing] > 0} {
    error "crossing_paths.tcl: no path for [join $missing {, }]"
}
puts "crossing_paths.tcl: wrote $report"
