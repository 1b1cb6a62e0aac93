# =============================================================================
# map_change.tcl -- map the CLIP change onto the spares' masters
# =============================================================================

# Each module of the change is mapped alone with the synthesis settings of
# flow/1_synth.tcl, as spares/map_sizing.tcl maps the sizing model, but
# with the logic restricted to the masters of the free spares within reach
# of its site, so that every mapped cell has a spare of its master. The
# spares within reach come from the spares manifest and the ECO database
# (eco/clip_change_gen.py --list-spares, run in OpenROAD). Run from the
# repository root as
#   yosys -c eco/map_change.tcl
# with OUT (output folder), DB, MANIFEST and BANNED to override the
# defaults below. Stops on a mapped cell without a spare master, a banned
# cell, a flop other than sg13g2_dfrbpq_1, a module that does not fit its
# site's spares or a line it cannot parse; a module that does not fit
# leaves no netlist behind.

yosys -import
source flow/settings.tcl

proc env_or {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set out_dir       [env_or OUT build/jargeau_pwm/meco/change]
set db_file       [env_or DB build/jargeau_pwm/eco/10_eco.odb]
set manifest_file [env_or MANIFEST build/jargeau_pwm/reports/4_spares.txt]
set banned_file   [env_or BANNED build/jargeau_pwm/kit_update/banned.txt]
set cell_lib      $stdcell_lib(slow)
set abc_target_ps [expr {round($core_period_ns * 1000.0)}]
set spare_list    $out_dir/spares_in_reach.txt

# Modules of the change by site
set change_modules {farrow clip_change_farrow cfg clip_change_cfg}

# Nets that leave each site, each driven by a spare sg13g2_buf_4 of its
# cluster (specification, section 10.6): the eight flags from the Farrow
# site; the clear request and the eight write data bits from the other
set inter_site_nets {farrow 8 cfg 9}
set inter_site_driver sg13g2_buf_4

# The mapped flop and the spare that holds it (specification, section 10.6)
set flop_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbp_1}

# Cells that hold constants; a spare's inputs already sit on ties.
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]

# Rounds of re-mapping the cells over a site's spares before giving up
set max_rounds 10

file mkdir $out_dir
foreach file [list $db_file $manifest_file $banned_file $cell_lib] {
    if {![file exists $file]} {
        error "map_change.tcl: missing file $file"
    }
}
foreach {site module} $change_modules {
    file delete -force $out_dir/$module.v $out_dir/$module.stat
}

# =============================================================================
# Spares within reach of each site
# =============================================================================

exec openroad -python -exit -no_init -threads $threads eco/clip_change_gen.py \
    --db $db_file --manifest $manifest_file --list-spares $spare_list \
    > $out_dir/spares_in_reach.log 2>@1

set spare_count [dict create]
set cluster_count [dict create]
set channel [open $spare_list]
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^site \w+ [0-9.]+ [0-9.]+$} $line]} {
        continue
    }
    if {![regexp {^spare (\w+) (\S+) (sg13g2_\w+) (\w+) [0-9.]+$} $line -> site name master group]} {
        close $channel
        error "map_change.tcl: unparsed line of $spare_list: $line"
    }
    dict update spare_count $site site_counts {
        dict incr site_counts $master
    }
    # The flops of the change are the cluster's (specification, section 10.6).
    if {$group eq $site} {
        dict update cluster_count $site site_counts {
            dict incr site_counts $master
        }
    }
}
close $channel
foreach {site module} $change_modules {
    if {![dict exists $spare_count $site]} {
        error "map_change.tcl: no free spare within reach of site $site"
    }
}

# Every cell of the kit's Liberty
set channel [open $cell_lib]
set lib_cells [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read $channel]]
close $channel
set all_cells {}
foreach {match name} $lib_cells {
    lappend all_cells $name
}
set all_cells [lsort -unique $all_cells]
if {[llength $all_cells] == 0} {
    error "map_change.tcl: no cell read from $cell_lib"
}

set channel [open $banned_file]
set banned_cells [split [string trim [read $channel]]]
close $channel
if {[llength $banned_cells] == 0} {
    error "map_change.tcl: no banned cell read from $banned_file"
}

# =============================================================================
# Mapping
# =============================================================================

# ABC script of flow/1_synth.tcl, with the buffering step held to the
# kit Liberty's default fanout limit of 8. Stage 1 leaves fanout to the
# repair stages, but a spare cell can't be resized or buffered after the
# binding, and ABC's default of 10 gave two nets of 9 loads.
set max_fanout 8
set abc_commands [list strash dch "map -B 0.9 -D $abc_target_ps" topo "stime -c" \
    "buffer -c -N $max_fanout" "upsize -c -D $abc_target_ps" "dnsize -c -D $abc_target_ps" "stime -c"]
set abc_script +[string map {" " ,} [join $abc_commands ";"]]

# Cells by type of the module, from the text of stat: count, area, type
proc cells_by_type {module} {
    global cell_lib out_dir
    tee -q -o $out_dir/$module.stat stat -liberty $cell_lib $module
    set channel [open $out_dir/$module.stat]
    set stat_text [read $channel]
    close $channel
    set counts [dict create]
    foreach line [split $stat_text "\n"] {
        if {[regexp {^\s+(\d+)\s+\S+\s+(sg13g2_\w+)\s*$} $line -> count type]} {
            dict set counts $type $count
        }
    }
    if {[dict size $counts] == 0} {
        error "map_change.tcl: no cell counts parsed from $out_dir/$module.stat"
    }
    return $counts
}

# Names of the module's cells of one master, in order
proc cells_of {module master} {
    global out_dir
    tee -q -o $out_dir/$module.cells select -list $module/t:$master
    set channel [open $out_dir/$module.cells]
    set names {}
    foreach line [split [string trim [read $channel]] "\n"] {
        if {$line ne ""} {
            lappend names [string range $line [string length $module/] end]
        }
    }
    close $channel
    file delete $out_dir/$module.cells
    return [lsort $names]
}

# Dont-use arguments: the kit's list and every master not allowed
proc dont_use_args {allowed} {
    global all_cells kit_dont_use
    set arguments {}
    foreach cell $all_cells {
        if {$cell in $kit_dont_use || $cell ni $allowed} {
            lappend arguments -dont_use $cell
        }
    }
    return $arguments
}

# ABC needs an inverter and a two-input AND or NAND among the masters.
proc check_abc_masters {module allowed} {
    if {[llength [lsearch -all -inline -regexp $allowed {^sg13g2_inv_\d+$}]] == 0 ||
        [llength [lsearch -all -inline -regexp $allowed {^sg13g2_n?and2_\d+$}]] == 0} {
        error "map_change.tcl: $module: the spares left hold no inverter or no two-input AND for ABC"
    }
}

# Steps of flow/1_synth.tcl after ABC
proc finish_mapping {} {
    global tie_high tie_low port_buffer
    splitnets
    opt_clean -purge
    hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
    insbuf -buf {*}$port_buffer
    check -assert -mapped
}

# Cells that no spare within reach holds, a banned cell or a foreign flop
proc check_masters {module counts available} {
    global banned_cells tie_masters flop_twins
    dict for {type count} $counts {
        if {$type in $banned_cells} {
            error "map_change.tcl: $module maps to $type, which the late kit update bans"
        }
        if {$type in $tie_masters} {
            continue
        }
        if {[string match sg13g2_*df* $type] && ![dict exists $flop_twins $type]} {
            error "map_change.tcl: $module maps a flop to $type, which no spare holds"
        }
        if {![dict exists $available $type]} {
            error "map_change.tcl: $module maps to $type, which no spare within reach holds"
        }
    }
}

# Map one module to the masters of available (master -> spares). ABC counts
# no spares, so where a master is used more often than the site holds it,
# the cells past its count go back to their Liberty functions and ABC maps
# that logic again, with the same script, without the masters whose spares
# are all taken. Returns the cells by type and the rounds it took.
proc map_module {module available} {
    global cell_lib abc_script threads max_rounds tie_masters flop_twins out_dir

    set allowed [concat [dict keys $available] $tie_masters]
    check_abc_masters $module $allowed
    design -reset
    read_liberty -lib $cell_lib
    read_slang --top $module --threads $threads eco/$module.sv
    hierarchy -check -top $module

    # Synthesis steps of flow/1_synth.tcl
    yosys proc
    memory_collect
    memory_map
    synth -top $module -flatten -booth -extra-map +/choices/kogge-stone.v -noabc
    splitnets
    yosys rename -wire t:*DFF*
    dfflibmap -liberty $cell_lib {*}[dont_use_args $allowed]
    opt -purge
    abc -liberty $cell_lib -script $abc_script {*}[dont_use_args $allowed]
    finish_mapping

    for {set round 1} {$round <= $max_rounds} {incr round} {
        set counts [cells_by_type $module]
        check_masters $module $counts $available
        set over {}
        set full {}
        dict for {type count} $counts {
            if {$type in $tie_masters} {
                continue
            }
            if {$count > [dict get $available $type]} {
                if {[dict exists $flop_twins $type]} {
                    error "map_change.tcl: $module needs $count flops, its site holds [dict get $available $type]"
                }
                lappend over $type
            }
            if {$count >= [dict get $available $type]} {
                lappend full $type
            }
        }
        puts "map_change.tcl: $module round $round: $counts"
        if {[llength $over] == 0} {
            return [list $counts $round]
        }

        # Cells past each overused master's count go back to logic.
        read_liberty -ignore_miss_func -overwrite $cell_lib
        setattr -set keep_hierarchy 1 $module/t:sg13g2_*
        foreach type $over {
            set names [cells_of $module $type]
            foreach name [lrange $names [dict get $available $type] end] {
                setattr -unset keep_hierarchy $module/$name
            }
        }
        flatten $module
        setattr -unset keep_hierarchy $module/t:sg13g2_*
        set remaining {}
        foreach type $allowed {
            if {$type ni $full} {
                lappend remaining $type
            }
        }
        check_abc_masters $module $remaining
        abc -liberty $cell_lib -script $abc_script {*}[dont_use_args $remaining]
        read_liberty -lib -overwrite $cell_lib
        finish_mapping
    }
    error "map_change.tcl: $module does not fit the spares of its site after $max_rounds rounds"
}

set summary [open $out_dir/cells_by_type.txt w]
puts $summary "# Mapped cells of the CLIP change by type against the free spares within reach"
puts $summary "# (from $spare_list; $inter_site_driver less the site's inter-site nets)"

foreach {site module} $change_modules {
    set available [dict get $spare_count $site]
    # Spares left for the logic
    set buffers_needed [dict get $inter_site_nets $site]
    if {![dict exists $available $inter_site_driver] ||
        [dict get $available $inter_site_driver] < $buffers_needed} {
        error "map_change.tcl: site $site holds fewer than $buffers_needed $inter_site_driver"
    }
    dict incr available $inter_site_driver [expr {-$buffers_needed}]
    # The flop twin: the mapped master is allowed where the cluster holds
    # its spare
    dict for {mapped spare} $flop_twins {
        if {[dict exists $cluster_count $site $spare]} {
            dict set available $mapped [dict get $cluster_count $site $spare]
        }
    }

    lassign [map_module $module $available] counts rounds
    write_verilog -noattr -noexpr -nohex -nodec $out_dir/$module.v

    puts $summary "== $module (site $site, $rounds mapping round(s))"
    puts $summary [format "%-24s %6s %8s" type mapped spares]
    set total 0
    foreach type [lsort [dict keys $counts]] {
        set count [dict get $counts $type]
        incr total $count
        if {$type in $tie_masters} {
            puts $summary [format "%-24s %6d %8s" $type $count tie]
        } else {
            puts $summary [format "%-24s %6d %8d" $type $count [dict get $available $type]]
        }
    }
    puts $summary [format "%-24s %6d" cells $total]
}

close $summary
