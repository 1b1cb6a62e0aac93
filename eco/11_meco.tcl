# =============================================================================
# 11_meco.tcl -- metal-only change on spare cells, changed nets routed
# =============================================================================

# Run from the repository root on release 1.2's kit-update ECO database:
#   IN=build/jargeau_pwm/eco/10_eco.odb OUT=build/jargeau_pwm/meco/11_meco.odb \
#       CHANGES=eco/clip_change_list.txt \
#       openroad -exit -no_init -threads 8 eco/11_meco.tcl
# The stage connects spare cells and moves spliced pins as the change list
# says (eco/meco_change_list.tcl gives its format), and changes no cell:
# none is added, removed, moved or resized, and the fill stays. Nets that
# gain a pin are routed again; nets that only lose one (tie nets, the old
# net of a splice) keep their wires less the branch to that pin, or are
# routed again where that branch can't be cut off cleanly. The routing
# runs in a scratch session from the DEF (eco/meco_route.tcl), in which
# every other net's wires are held as special wires. A held net that the
# router can't clear a marker against is released and routed too, and
# named in the reports. The spare manifest is the spares stage's beside
# the start's build, or MANIFEST. The kit update folder is
# build/jargeau_pwm/kit_update beside the stage's folder, or KIT_UPDATE;
# its extraction rules give the SPEF.
#
# Beside OUT the stage writes .def, .v, .gds, one SPEF a corner and
# _changes.txt (the change list against release 1.2's ECO netlist), and
# under reports/: _masks.rpt (shapes added and removed on each layer, and
# untouched nets whose wires changed), _summary.rpt and the scratch
# session's reports (_route_*).

# The session's thread count (-threads) holds for the stage and its child
# sessions unless THREADS is set, which flow/settings.tcl reads
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) [thread_count]
}
source flow/settings.tcl
source eco/meco_change_list.tcl
source eco/meco_wires.tcl

foreach variable {IN OUT CHANGES} {
    if {![info exists ::env($variable)]} {
        error "11_meco: set $variable"
    }
}
set out_dir     [file dirname $::env(OUT)]
set base        [file rootname $::env(OUT)]
set report_dir  $out_dir/reports
set stage_name  [file tail $base]
set report_base $report_dir/$stage_name
file mkdir $report_dir
set stage_start [clock seconds]

if {[info exists ::env(KIT_UPDATE)]} {
    set kit_dir $::env(KIT_UPDATE)
} else {
    set kit_dir [file dirname $out_dir]/kit_update
}
set ext_rules $kit_dir/rcx/IHP_rcx_patterns.rules
if {![file exists $ext_rules]} {
    error "11_meco: kit update extraction rules $ext_rules missing"
}

set step_times {}
proc step_done {name} {
    global step_times stage_start
    lappend step_times $name [expr {[clock seconds] - $stage_start}]
}

# =============================================================================
# Start database: release 1.2's, by content
# =============================================================================

# The database and its netlist must be release 1.2's kit-update ECO
# (eco/release_1_2.sha256); the netlist lies beside the database.
set release_hashes [read_release_hashes eco/release_1_2.sha256]
set start_netlist  [file rootname $::env(IN)].v
foreach {name path} [list eco/10_eco.odb $::env(IN) eco/10_eco.v $start_netlist] {
    if {![dict exists $release_hashes $name]} {
        error "11_meco: eco/release_1_2.sha256 has no entry $name"
    }
    set expected [dict get $release_hashes $name]
    set found    [file_sha256 $path]
    if {$found ne $expected} {
        error "11_meco: $path is not release 1.2's $name: SHA-256 $found, release 1.2 $expected"
    }
    puts "11_meco: $path is release 1.2's $name ($found)"
}

# =============================================================================
# Change list and spare manifest
# =============================================================================

set changes  [read_change_list $::env(CHANGES)]
# The spares stage's manifest beside the start's build, or MANIFEST
if {[info exists ::env(MANIFEST)]} {
    set manifest_path $::env(MANIFEST)
} else {
    set manifest_path [file dirname [file dirname $::env(IN)]]/reports/4_spares.txt
}
set manifest [read_spare_manifest $manifest_path]
set spare_cells [dict get $manifest cells]
set spare_tied  [dict get $manifest tied]

# =============================================================================
# Database and its state before the change
# =============================================================================

read_db $::env(IN)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# Every cell, fill included: master, place, orientation, status
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $states
}
set cells_before [cell_states]

# Cells added, removed, moved or resized against the start: {kind name}
proc cell_changes {before} {
    set after [cell_states]
    set found {}
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            lappend found [list removed $name]
            continue
        }
        lassign $state master place orient status
        lassign [dict get $after $name] new_master new_place new_orient new_status
        if {$new_master ne $master} {
            lappend found [list resized $name]
        } elseif {$new_place ne $place || $new_orient ne $orient} {
            lappend found [list moved $name]
        } elseif {$new_status ne $status} {
            lappend found [list "status changed" $name]
        }
    }
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            lappend found [list added $name]
        }
    }
    return $found
}

write_def ${base}_start.def
step_done "start read"

# =============================================================================
# Edits
# =============================================================================

# Pins that leave a net, and nets that gain a pin
set released [dict create]
set grown    [dict create]
set created  {}

proc change_error {message} {
    error "11_meco: $::env(CHANGES): $message"
}

# The net a connect or splice names: an existing signal net, or a new one
# of the list's net lines, made at its first use
proc target_net {name} {
    global block changes created
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        if {[$net isSpecial]} {
            change_error "$name is a supply net"
        }
        if {[lsearch -exact [dict values $::spare_tied] $name] >= 0} {
            change_error "$name is a spare tie net"
        }
        if {[dict exists [dict get $changes nets] $name] && [lsearch -exact $created $name] < 0} {
            change_error "new net $name exists in the start database"
        }
        return $net
    }
    if {![dict exists [dict get $changes nets] $name]} {
        change_error "$name is neither a net of the start database nor a new net"
    }
    lappend created $name
    return [odb::dbNet_create $block $name]
}

# Moves one pin to a net. Spare gates and tie nets are dont_touch, which
# odb enforces on a connection; it is lifted for the move and set again.
proc move_pin {iterm net} {
    global released grown
    set inst [$iterm getInst]
    set old  [$iterm getNet]
    set inst_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set net_touch [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $net_touch
        dict lappend released [$old getName] [list [$inst getName] [[$iterm getMTerm] getName]]
    }
    $iterm connect $net
    $inst setDoNotTouch $inst_touch
    dict lappend grown [$net getName] [list [$inst getName] [[$iterm getMTerm] getName]]
}

# connect: a spare's tied input to a net, or its open output to a new net
foreach entry [dict get $changes connects] {
    lassign $entry inst_name pin net_name
    if {![dict exists $spare_cells $inst_name]} {
        change_error "connect $inst_name: not a spare cell of the manifest"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        change_error "connect $inst_name: no such instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        change_error "connect $inst_name $pin: no such signal pin"
    }
    set old [$iterm getNet]
    if {[$iterm isInputSignal]} {
        if {![dict exists $spare_tied "$inst_name $pin"]} {
            change_error "connect $inst_name $pin: not a tied input of the manifest"
        }
        set tie_net [dict get $spare_tied "$inst_name $pin"]
        if {$old eq "NULL" || [$old getName] ne $tie_net} {
            change_error "connect $inst_name $pin: not on its tie net $tie_net"
        }
    } elseif {[$iterm isOutputSignal]} {
        if {$old ne "NULL"} {
            change_error "connect $inst_name $pin: output on [$old getName] already"
        }
        if {![dict exists [dict get $changes nets] $net_name]} {
            change_error "connect $inst_name $pin: an output drives a new net only, not $net_name"
        }
    } else {
        change_error "connect $inst_name $pin: neither input nor output"
    }
    move_pin $iterm [target_net $net_name]
}

# splice: an existing flop's D pin from its net to another
set flop_pattern {^sg13g2_s?dfr}
foreach entry [dict get $changes splices] {
    lassign $entry inst_name pin old_name new_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        change_error "splice $inst_name: no such instance"
    }
    if {[dict exists $spare_cells $inst_name]} {
        change_error "splice $inst_name: a spare cell is connected, not spliced"
    }
    if {![regexp $flop_pattern [[$inst getMaster] getName]] || $pin ne "D"} {
        change_error "splice $inst_name $pin: not the D pin of a flop"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || [$old getName] ne $old_name} {
        change_error "splice $inst_name $pin: not on $old_name"
    }
    move_pin $iterm [target_net $new_name]
}

# Each new net: made, driven by its net line's pin alone, with a load
dict for {net_name driver} [dict get $changes nets] {
    lassign $driver inst_name pin
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [lsearch -exact $created $net_name] < 0} {
        change_error "new net $net_name is used by no connect or splice line"
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
        } else {
            incr loads
        }
    }
    if {$drivers ne [list "$inst_name $pin"] || $loads == 0} {
        change_error "new net $net_name: drivers '$drivers', $loads loads"
    }
}

set changed_cells [cell_changes $cells_before]
if {[llength $changed_cells] > 0} {
    error "11_meco: the edits changed [llength $changed_cells] cells, first [lindex $changed_cells 0]"
}
step_done "edits"

# =============================================================================
# Wires of the changed nets
# =============================================================================

# New nets are routed. An existing net that gained pins keeps its wires
# and gets a branch from the new pins to its nearest segment
# (eco/meco_route.tcl); a net without a segment on Metal2 to Metal5, or
# with a port, is routed again instead. A net that lost pins keeps its wires less the branches
# to those pins; where a wire can't be trimmed so, it is routed again.
# Kinds: routed, branched, trimmed, trimmed-branched.
set net_kinds [dict create]
set trim_failed {}
foreach net_name [lsort -unique [concat [dict keys $grown] [dict keys $released]]] {
    set net [$block findNet $net_name]
    if {[lsearch -exact $created $net_name] >= 0} {
        dict set net_kinds $net_name routed
        continue
    }
    set kind ""
    # A net left with one pin, such as a tie net whose every load was
    # taken, needs no wire: all of it goes
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set net_kinds $net_name trimmed
        continue
    }
    if {[dict exists $released $net_name]} {
        set new_pins [expr {[dict exists $grown $net_name] ? [dict get $grown $net_name] : {}}]
        if {[trim_net $net [dict get $released $net_name] $new_pins] < 0} {
            lappend trim_failed $net_name
            dict set net_kinds $net_name routed
            continue
        }
        set kind trimmed
    }
    if {[dict exists $grown $net_name]} {
        if {[llength [$net getBTerms]] > 0 || [branch_target $net [dict get $grown $net_name]] eq ""} {
            dict set net_kinds $net_name routed
            continue
        }
        set kind [expr {$kind eq "" ? "branched" : "trimmed-branched"}]
    }
    dict set net_kinds $net_name $kind
}
proc nets_of_kind {args} {
    global net_kinds
    return [lsort [dict keys [dict filter $net_kinds script {name kind} {expr {$kind in $args}}]]]
}
foreach net_name [nets_of_kind routed] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}


write_def ${base}_patched.def
step_done "wires of changed nets"

# =============================================================================
# Route in the scratch session
# =============================================================================

# The changed nets are routed in rounds. Each round's nets that the
# router leaves without a marker are accepted: their wires come into the
# database, and later rounds hold them like any other net. Nets with a
# marker are routed again in the next round, with the nets that they
# meet there: an accepted changed net is routed again too, a trimmed net
# is routed whole, and an untouched net is released (its wires destroyed,
# routed, and counted and named as an untouched net with new wires). A
# marker on a supply or clock net releases nothing, and a net's first
# marker releases nothing either: it is routed again among fewer nets
# first. The router stops after quick_iterations, and a round that
# changes nothing is run again with full_iterations: on the first trial
# list one marker against fixed metal took 64 iterations, and another
# held one router thread for over 14 minutes in the fourth iteration.
# Markers left after route_rounds, or a scratch session over
# scratch_seconds, stop the stage.
set route_rounds     16
set quick_iterations 2
set full_iterations  20
set scratch_seconds  1800
set released_nets [dict create]
set wires_file ${report_base}_route_wires.txt
set route_seconds 0
set unreachable_branches {}
set antenna_branches {}
set round_log {}
# Kept wire of each branched net, for a branch routed again
set branch_base [dict create]
foreach net_name [nets_of_kind branched trimmed-branched] {
    dict set branch_base $net_name [decode_wire [$block findNet $net_name]]
}
set pending [dict keys [dict filter $net_kinds script {name kind} {expr {$kind ne "trimmed"}}]]
set stalled 0
# Rounds with a marker, by changed net
set strikes [dict create]
for {set round 0} {[llength $pending] > 0} {incr round} {
    if {$round == $route_rounds} {
        error "11_meco: [llength $pending] nets still with markers after $route_rounds rounds,\
            first [lrange $pending 0 4] (${report_base}_route_drc.rpt)"
    }
    set channel [open ${report_base}_route_nets.txt w]
    foreach net_name $pending {
        if {[dict get $net_kinds $net_name] in {branched trimmed-branched}} {
            puts $channel "$net_name branch [join [dict get $grown $net_name]]"
        } else {
            puts $channel "$net_name route"
        }
    }
    close $channel
    write_def ${base}_patched.def
    set ::env(DEF)    ${base}_patched.def
    set ::env(NETS)   ${report_base}_route_nets.txt
    set ::env(WIRES)  $wires_file
    set ::env(REPORT) ${report_base}_route
    set iterations [expr {$stalled ? $full_iterations : $quick_iterations}]
    set ::env(END_ITERATION) $iterations
    file delete -force $wires_file
    if {[catch {exec timeout $scratch_seconds openroad -exit -no_init -threads $threads \
            eco/meco_route.tcl > ${report_base}_route.log 2>@1} message]} {
        # A branch whose far end the router can't reach (DRT-0074 on its
        # port) is routed whole instead, and the round is run again
        set channel [open ${report_base}_route.log]
        set log [read $channel]
        close $channel
        if {![regexp {DRT-0074\] No access point for PIN/(meco_branch_\d+)} $log -> port]} {
            error "11_meco: the scratch route failed or took over $scratch_seconds s, see ${report_base}_route.log: $message"
        }
        set channel [open ${report_base}_route_branch_ports.txt]
        set ports [regexp -all -inline {\S+} [read $channel]]
        close $channel
        if {![dict exists $ports $port]} {
            error "11_meco: no net for $port in ${report_base}_route_branch_ports.txt"
        }
        set net_name [dict get $ports $port]
        puts "11_meco: route round $round: no access to the branch of $net_name, routed whole"
        lappend unreachable_branches $net_name
        dict set net_kinds $net_name routed
        odb::dbWire_destroy [[$block findNet $net_name] getWire]
        incr round -1
        continue
    }

    # Its figures
    set channel [open ${report_base}_route_summary.rpt]
    set route_summary [read $channel]
    close $channel
    if {![regexp {router markers\s+(\d+)} $route_summary -> markers]
        || ![regexp {antenna nets, each round\s+([0-9 ]+)\n} $route_summary -> antenna_counts]
        || ![regexp {session run time\s+(\d+) s} $route_summary -> seconds]} {
        error "11_meco: ${report_base}_route_summary.rpt lacks a figure"
    }
    incr route_seconds $seconds
    set antenna_counts [string trim $antenna_counts]

    # Nets with a marker or an antenna violation, and the nets they meet
    set again [dict create]
    foreach names [concat [marker_nets ${report_base}_route_drc.rpt] \
                          [lmap name [antenna_nets ${report_base}_route_antenna.rpt] {list $name}]] {
        set routed_names [lmap name $names {expr {[lsearch -exact $pending $name] >= 0 ? $name : [continue]}}]
        if {[llength $routed_names] == 0} {
            continue
        }
        # Others are routed again only if the routed ones met a marker in
        # an earlier round too: a first marker may clear among fewer nets
        set second [expr {[llength [lmap name $routed_names {
            expr {[dict exists $strikes $name] ? $name : [continue]}}]] > 0}]
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {[lsearch -exact $routed_names $name] >= 0} {
                dict set again $name ""
            } elseif {!$second || [$net getSigType] eq "CLOCK"} {
                # A clock net is never released: the changed net moves
                continue
            } elseif {[dict exists $net_kinds $name]} {
                # A changed net accepted earlier, or a trimmed one
                dict set again $name ""
            } else {
                dict set again $name "router marker with [lindex $routed_names 0] in rounds $round and before"
            }
        }
    }
    foreach name [dict keys $again] {
        dict incr strikes $name
    }

    # The others are accepted: whole wires, or kept wires and branches
    set wires [read_wires $wires_file]
    set accepted 0
    foreach net_name $pending {
        if {[dict exists $again $net_name]} {
            continue
        }
        if {![dict exists $wires $net_name] || [llength [dict get $wires $net_name]] == 0} {
            error "11_meco: no new wire of $net_name in $wires_file"
        }
        set net [$block findNet $net_name]
        set paths [dict get $wires $net_name]
        if {[dict get $net_kinds $net_name] in {branched trimmed-branched}} {
            set paths [concat [dict get $branch_base $net_name] $paths]
            odb::dbWire_destroy [$net getWire]
        }
        encode_wire $net $paths
        # The whole net's antenna check: a branch may join the gate it
        # reaches to the kept wire's lower metal. Such a net is routed
        # whole in the next round, where the scratch session checks it.
        if {[check_antennas -net $net_name] > 0} {
            odb::dbWire_destroy [$net getWire]
            if {[dict get $net_kinds $net_name] in {branched trimmed-branched}} {
                dict set net_kinds $net_name routed
                lappend antenna_branches $net_name
            }
            dict set again $net_name ""
            continue
        }
        incr accepted
    }

    # The rest lose their new or earlier wires for the next round
    dict for {net_name cause} $again {
        set net [$block findNet $net_name]
        set kind [expr {[dict exists $net_kinds $net_name] ? [dict get $net_kinds $net_name] : ""}]
        if {$kind eq "trimmed"} {
            lappend trim_failed $net_name
            dict set net_kinds $net_name routed
            set kind routed
        } elseif {$kind eq ""} {
            dict set released_nets $net_name $cause
            dict set net_kinds $net_name released
            set kind released
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {$kind in {branched trimmed-branched}} {
            encode_wire $net [dict get $branch_base $net_name]
        }
    }
    set line [format "round %d: %d nets, %d iterations, %d markers, antenna nets %s, %d accepted, %d again, %d released so far, %d s" \
        $round [llength $pending] $iterations $markers $antenna_counts $accepted [dict size $again] \
        [dict size $released_nets] $seconds]
    lappend round_log $line
    puts "11_meco: route $line"
    # A round that accepts nothing and adds no net is run again with the
    # router's full iterations, for markers between changed nets
    set stalled [expr {$accepted == 0 && [lsort [dict keys $again]] eq [lsort $pending]}]
    set pending [lsort [dict keys $again]]
}

# Touched nets, with how: routed, branched, trimmed, trimmed-branched, or
# released with its cause
set channel [open ${report_base}_touched.txt w]
dict for {net_name kind} $net_kinds {
    if {$kind eq "released"} {
        puts $channel "$net_name released [dict get $released_nets $net_name]"
    } else {
        puts $channel "$net_name $kind"
    }
}
close $channel
step_done "scratch route"

# =============================================================================
# Checks of the changed block
# =============================================================================

set changed_cells [cell_changes $cells_before]
if {[llength $changed_cells] > 0} {
    error "11_meco: [llength $changed_cells] cells changed, first [lindex $changed_cells 0]"
}

# Every changed net joins all its pins, and breaks no antenna rule in
# this database
set open_pins {}
set antenna_nets {}
foreach net_name [dict keys $net_kinds] {
    foreach pin [wire_opens [$block findNet $net_name]] {
        lappend open_pins "$net_name $pin"
    }
    if {[check_antennas -net $net_name] > 0} {
        lappend antenna_nets $net_name
    }
}
if {[llength $open_pins] > 0} {
    error "11_meco: [llength $open_pins] pins not joined by their net's wire, first [lindex $open_pins 0]"
}
if {[llength $antenna_nets] > 0} {
    error "11_meco: antenna violations on [llength $antenna_nets] nets, first [lindex $antenna_nets 0]"
}
step_done "opens and antennas"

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

# Masks and untouched nets against the start DEF, and the change list
# against release 1.2's ECO netlist. Each stops the stage before the
# database is written: an untouched net whose wires changed, a changed
# cell, supply wire or pin, a layer outside Metal1 to Metal5, or a
# netlist change that the change list does not make.
if {[catch {exec python3 eco/meco_masks.py \
        --start ${base}_start.def --patched ${base}_patched.def --final $base.def \
        --touched ${report_base}_touched.txt --tech-lef $tech_lef \
        > ${report_base}_masks.rpt 2>@1} message]} {
    error "11_meco: mask check failed, see ${report_base}_masks.rpt: $message"
}
if {[catch {exec python3 eco/meco_netlist.py $start_netlist $base.v $::env(CHANGES) \
        > ${base}_changes.txt 2>@1} message]} {
    error "11_meco: netlist change list failed, see ${base}_changes.txt: $message"
}
set channel [open ${report_base}_masks.rpt]
set masks_report [read $channel]
close $channel
if {![regexp {untouched nets with changed wires\s+(\d+)} $masks_report -> untouched_rerouted]} {
    error "11_meco: no count of untouched nets in ${report_base}_masks.rpt"
}
step_done "masks and netlist"

# =============================================================================
# Database, GDS and SPEF
# =============================================================================

write_db $::env(OUT)

set lef_files [concat [list $tech_lef $stdcell_lef] $sram_lefs]
set gds_files [list $stdcell_dir/gds/sg13g2_stdcell.gds]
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
    > ${report_base}_stream.log 2>@1
if {![file exists $base.gds]} {
    error "11_meco: no GDS written, see ${report_base}_stream.log"
}

# Extraction with the kit update's rules in a child session, as the kit
# update's ECO extracts (eco/10_eco.tcl): the rules give the typical
# corner, and slow and fast scale capacitance as flow/corners.tcl does.
set corner_scales {slow_1p08V_125C 1.12 typ_1p20V_25C 1.00 fast_1p32V_m40C 0.88}
set script ${report_base}_extract.tcl
set channel [open $script w]
puts $channel "source flow/settings.tcl"
puts $channel "read_db $::env(OUT)"
puts $channel "source flow/corners.tcl"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file $ext_rules"
puts $channel "write_spef $base.spef"
close $channel
exec openroad -exit -no_init -threads $threads $script > ${report_base}_extract.log 2>@1
set channel [open $base.spef]
set spef [read $channel]
close $channel
if {![regexp {\*C_UNIT 1 PF} $spef]} {
    error "11_meco: $base.spef has no *C_UNIT 1 PF line"
}
foreach {corner scale} $corner_scales {
    set channel [open $base.$corner.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
    close $channel
}
file delete $base.spef
step_done "outputs"

# =============================================================================
# Summary
# =============================================================================

# Routed length of each new net against the change list's estimate
set channel [open ${report_base}_summary.rpt w]
puts $channel "Metal-only change on release 1.2's kit-update ECO database"
puts $channel [format "%-40s %s" "start database" $::env(IN)]
puts $channel [format "%-40s %s" "change list" $::env(CHANGES)]
puts $channel [format "%-40s %d" "connect lines" [llength [dict get $changes connects]]]
puts $channel [format "%-40s %d" "splice lines" [llength [dict get $changes splices]]]
puts $channel [format "%-40s %d" "new nets" [llength $created]]
puts $channel [format "%-40s %d" "cells added, removed, moved or resized" [llength $changed_cells]]
foreach {kind title} {
    routed             "nets routed whole"
    branched           "nets kept, with a branch to new pins"
    trimmed            "nets kept less branches to old pins"
    trimmed-branched   "nets trimmed and branched"
    released           "untouched nets released, routed whole"
} {
    puts $channel [format "%-40s %d" $title [llength [nets_of_kind $kind]]]
}
puts $channel [format "%-40s %d %s" "branches the router could not end, routed" \
    [llength $unreachable_branches] [lrange $unreachable_branches 0 4]]
puts $channel [format "%-40s %d %s" "branches with an antenna violation, routed" \
    [llength $antenna_branches] [lrange $antenna_branches 0 4]]
puts $channel [format "%-40s %d %s" "nets that could not be trimmed, routed" \
    [llength [lsort -unique $trim_failed]] [lrange [lsort -unique $trim_failed] 0 4]]
puts $channel [format "%-40s %d" "route rounds" [llength $round_log]]
foreach line $round_log {
    puts $channel "  $line"
}
puts $channel [format "%-40s %d (${stage_name}_masks.rpt)" "untouched nets with changed wires" \
    $untouched_rerouted]
dict for {name cause} $released_nets {
    puts $channel "  $name: $cause"
}
puts $channel ""
puts $channel [format "%-32s %-24s %10s %10s" "new net" driver "estimate" "routed um"]
dict for {net_name driver} [dict get $changes nets] {
    lassign $driver inst_name pin length
    set net [$block findNet $net_name]
    puts $channel [format "%-32s %-24s %10.1f %10.1f" $net_name "$inst_name/$pin" $length \
        [expr {[wire_length $net] / double($dbu)}]]
}
puts $channel ""
puts $channel [format "%-40s %d s at %d threads (scratch route %d s)" "stage run time" \
    [expr {[clock seconds] - $stage_start}] $threads $route_seconds]
foreach {name seconds} $step_times {
    puts $channel [format "  %-38s %6d s" "$name done at" $seconds]
}
close $channel
file delete ${base}_patched.def ${base}_start.def
