# =============================================================================
# kit_session.tcl -- kit update session of the ECO stages
# =============================================================================

# Sourced first by eco/10_eco.tcl and eco/10_eco_limits.tcl, run from the
# repository root with IN and OUT set. The kit update folder is
# build/jargeau_pwm/kit_update beside the ECO's folder, or KIT_UPDATE. It
# holds banned.txt, dont_use.tcl, the three corners' cell Liberty with the
# banned cells marked dont_use (the kit's file names), layer_rc.tcl and
# rcx/IHP_rcx_patterns.rules.

source flow/settings.tcl

set out_dir     [file dirname $::env(OUT)]
set base        [file rootname $::env(OUT)]
set report_dir  $out_dir/reports
set stage_name  [file tail $base]
file mkdir $report_dir
set stage_start [clock seconds]

if {[info exists ::env(KIT_UPDATE)]} {
    set kit_dir $::env(KIT_UPDATE)
} else {
    set kit_dir [file dirname $out_dir]/kit_update
}

# =============================================================================
# Kit update
# =============================================================================

set kit_files [list $kit_dir/banned.txt $kit_dir/dont_use.tcl $kit_dir/layer_rc.tcl \
    $kit_dir/rcx/IHP_rcx_patterns.rules]
foreach library $corners {
    set stdcell_lib($library) $kit_dir/[file tail $stdcell_lib($library)]
    lappend kit_files $stdcell_lib($library)
}
foreach file $kit_files {
    if {![file exists $file]} {
        error "$stage_name: kit update file $file missing"
    }
}
set ext_rules $kit_dir/rcx/IHP_rcx_patterns.rules

set banned {}
set channel [open $kit_dir/banned.txt]
foreach line [split [read $channel] \n] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line ne ""} {
        lappend banned $line
    }
}
close $channel
if {[llength $banned] == 0} {
    error "$stage_name: $kit_dir/banned.txt names no cell"
}

# =============================================================================
# Database, Liberty and wire RC
# =============================================================================

read_db $::env(IN)
source flow/corners.tcl
source flow/electrical.tcl
source flow/antenna.tcl
source scripts/utilization.tcl

# The update's layer values stand for the typical corner, as the
# platform's do in flow/corners.tcl; slow and fast are scaled again.
source $kit_dir/layer_rc.tcl
foreach {corner library scale} $corner_table {
    if {$scale != 1.0} {
        scale_wire_capacitance $corner $scale
    }
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set_dont_use $kit_dont_use
source $kit_dir/dont_use.tcl
set_dont_use $banned

set bottom_layer Metal2
set top_layer    Metal5
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

# Times of the steps
set step_times {}
proc step_done {name} {
    global step_times stage_start
    lappend step_times $name [expr {[clock seconds] - $stage_start}]
}

# =============================================================================
# Modes
# =============================================================================

# Each mode's constraints read clean (read_mode_constraints of
# flow/corners.tcl), with propagated clocks
proc read_mode {mode} {
    set ::clock_tree_built 1
    read_mode_constraints $mode
}

proc slack_table {channel title} {
    global corner_names
    puts $channel $title
    foreach mode {func shift} {
        read_mode $mode
        foreach corner $corner_names {
            foreach check {max min} {
                puts $channel [format "  %-5s %-16s %-5s worst %8.3f ns  total %9.3f ns" \
                    $mode $corner [dict get {max setup min hold} $check] \
                    [worst_slack -corner $corner -$check] \
                    [total_negative_slack -corner $corner -$check]]
            }
        }
    }
    flush $channel
}

# Electrical limits are counted (callers read the flow mode first) and
# repaired in the flow mode, as the repair stage does: the functional mode
# holds scan_en at 0 and leaves the scan-enable tree unchecked.
proc electrical_counts {} {
    return [list slew [sta::max_slew_violation_count] \
                 capacitance [sta::max_capacitance_violation_count]]
}

# =============================================================================
# Extraction with the updated rules
# =============================================================================

# In a child session, as flow/8_repair.tcl extracts: in the repair session
# itself extraction changed the router's patches into diagonal wires. The
# update's rules give the typical corner; slow and fast scale capacitance
# as flow/corners.tcl does.
proc extract_scaled {odb spef_base} {
    global report_dir ext_rules threads corner_table
    set name [file tail $spef_base]
    set script $report_dir/${name}_extract.tcl
    set channel [open $script w]
    puts $channel "source flow/settings.tcl"
    puts $channel "read_db $odb"
    puts $channel "source flow/corners.tcl"
    puts $channel "define_process_corner -ext_model_index 0 X"
    puts $channel "extract_parasitics -ext_model_file $ext_rules"
    puts $channel "write_spef $spef_base.spef"
    close $channel
    exec openroad -exit -no_init -threads $threads $script > $report_dir/${name}_extract.log 2>@1
    set channel [open $spef_base.spef]
    set spef [read $channel]
    close $channel
    foreach {corner library scale} $corner_table {
        set channel [open $spef_base.$corner.spef w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
        close $channel
    }
    read_corner_parasitics $spef_base
    file delete $spef_base.spef
}

# =============================================================================
# DEF, netlist and GDS
# =============================================================================

# DEF and netlist of the block, and its GDS as flow/9_final.tcl writes it
proc write_block_views {base} {
    global db design report_dir stage_name tech_lef stdcell_lef sram_lefs
    global stdcell_dir sram_dir sram_masters platform_dir
    write_def $base.def

    set fill_masters {}
    foreach library [$db getLibs] {
        foreach master [$library getMasters] {
            if {[string match sg13g2_fill_* [$master getName]]
                || [string match sg13g2_decap_* [$master getName]]} {
                lappend fill_masters [$master getName]
            }
        }
    }
    write_verilog -remove_cells $fill_masters $base.v

    set lef_files    [concat [list $tech_lef $stdcell_lef] $sram_lefs]
    set gds_files    [list $stdcell_dir/gds/sg13g2_stdcell.gds]
    foreach master $sram_masters {
        lappend gds_files $sram_dir/gds/$master.gds
    }
    file delete -force $base.gds
    exec klayout -b -r flow/stream_gds.py \
        -rd def_file=$base.def \
        -rd gds_file=$base.gds \
        -rd top=$design \
        -rd tech_file=$platform_dir/sg13g2.lyt \
        -rd map_file=$platform_dir/sg13g2.map \
        -rd lef_files=$lef_files \
        -rd cell_gds_files=$gds_files \
        > $report_dir/${stage_name}_stream.log 2>@1
    if {![file exists $base.gds]} {
        error "no GDS written, see $report_dir/${stage_name}_stream.log"
    }
}
