# =============================================================================
# map_sizing.tcl -- map the spare cells' sizing model alone
# =============================================================================

# A sizing model for the spare cells, not built into the block. Each module
# of spares/ is mapped alone with the synthesis settings of flow/1_synth.tcl
# (its Liberty, dont-use list, flop mapping and ABC script), and its cells
# are printed by type. A cell that the late kit update bans stops the
# script, since the kit-update ECO would remove it. Run from the repository
# root as
#   OUT=build/spares_sizing BANNED=<kit update's banned.txt> yosys -c spares/map_sizing.tcl

yosys -import
source flow/settings.tcl

set out_dir       $::env(OUT)
set banned_file   $::env(BANNED)
set model_modules {clip_flags clip_decode}
set cell_lib      $stdcell_lib(slow)
set abc_target_ps [expr {round($core_period_ns * 1000.0)}]

file mkdir $out_dir

# Cells that the late kit update bans
set banned_channel [open $banned_file]
set banned_cells   [split [string trim [read $banned_channel]]]
close $banned_channel
if {[llength $banned_cells] == 0} {
    error "map_sizing.tcl: no banned cell read from $banned_file"
}

# Cells that no stage may use
set dont_use_args {}
foreach cell $kit_dont_use {
    lappend dont_use_args -dont_use $cell
}

# ABC script of flow/1_synth.tcl
set abc_commands [list strash dch "map -B 0.9 -D $abc_target_ps" topo "stime -c" \
    "buffer -c" "upsize -c -D $abc_target_ps" "dnsize -c -D $abc_target_ps" "stime -c"]
set abc_script +[string map {" " ,} [join $abc_commands ";"]]

# Cells by type from the text of stat: count, area, type
proc cells_by_type {stat_text} {
    set counts [dict create]
    foreach line [split $stat_text "\n"] {
        if {[regexp {^\s+(\d+)\s+\S+\s+(sg13g2_\w+)\s*$} $line -> count type]} {
            dict set counts $type $count
        }
    }
    return $counts
}

set summary [open $out_dir/cells_by_type.txt w]

foreach module $model_modules {
    design -reset
    read_liberty -lib $cell_lib

    # Model
    read_slang --top $module --threads $threads spares/$module.sv
    hierarchy -check -top $module

    # Synthesis steps of flow/1_synth.tcl
    yosys proc
    memory_collect
    memory_map
    synth -top $module -flatten -booth -extra-map +/choices/kogge-stone.v -noabc
    splitnets
    yosys rename -wire t:*DFF*
    dfflibmap -liberty $cell_lib {*}$dont_use_args
    opt -purge
    abc -liberty $cell_lib -script $abc_script {*}$dont_use_args
    splitnets
    opt_clean -purge
    hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
    insbuf -buf {*}$port_buffer
    check -assert -mapped

    # Netlist and cell counts
    write_verilog -noattr -noexpr -nohex -nodec $out_dir/$module.v
    tee -q -o $out_dir/$module.stat stat -liberty $cell_lib
    set stat_file [open $out_dir/$module.stat]
    set counts [cells_by_type [read $stat_file]]
    close $stat_file
    if {[dict size $counts] == 0} {
        error "map_sizing.tcl: no cell counts parsed from $out_dir/$module.stat"
    }
    foreach type [dict keys $counts] {
        if {$type in $banned_cells} {
            error "map_sizing.tcl: $module maps to $type, which the late kit update bans"
        }
    }

    set total   0
    set flops   0
    set ties    0
    set buffers 0
    puts $summary "== $module"
    puts $summary [format "%-24s %6s" type cells]
    foreach type [lsort [dict keys $counts]] {
        set count [dict get $counts $type]
        incr total $count
        if {[string match sg13g2_*df* $type]} {
            incr flops $count
        }
        if {[string match sg13g2_tie* $type]} {
            incr ties $count
        }
        if {[string match sg13g2_buf_* $type]} {
            incr buffers $count
        }
        puts $summary [format "%-24s %6d" $type $count]
    }
    puts $summary [format "%-24s %6d" cells $total]
    puts $summary [format "%-24s %6d" flops $flops]
    puts $summary [format "%-24s %6d" ties $ties]
    puts $summary [format "%-24s %6d" gates [expr {$total - $flops - $ties}]]
    puts $summary [format "%-24s %6d" abc_buffers $buffers]
}

close $summary
