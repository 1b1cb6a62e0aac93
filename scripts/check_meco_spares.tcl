# =============================================================================
# check_meco_spares.tcl -- spare cells of a metal-only change
# =============================================================================
#
# IN=build/jargeau_pwm/meco/11_meco.odb MANIFEST=build/jargeau_pwm/reports/4_spares.txt \
#     CHANGES=eco/clip_change_list.txt \
#     openroad -exit -no_init -threads 4 scripts/check_meco_spares.tcl
# Every spare of the manifest is present with its master, place,
# orientation and fixed status, and every spare gate and tie still
# dont_touch. An unused spare keeps every connection that the spares stage
# gave it: tied inputs on their tie nets, clock pins on their ports,
# outputs open (a spare flop's Q on its scan chain). A used spare has
# exactly the connections of the change list's connect lines, and every
# other pin as an unused one. Each spare flop is in a scan chain. Prints
# one line per check and exits with 1 if any fails.

foreach variable {IN MANIFEST CHANGES} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "FAIL inputs                              set $variable to an existing file"
        exit 1
    }
}
source flow/settings.tcl
source flow/scan_stitch.tcl
source eco/meco_change_list.tcl

set failures 0
proc check {name passed detail} {
    puts [format "%-4s %-34s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}
proc listed {items} {
    return "[llength $items]: [lrange $items 0 3]"
}

# A list that can't be read fails the check, not the session
if {[catch {read_spare_manifest $::env(MANIFEST)} manifest]} {
    check "manifest" 0 $manifest
    exit 1
}
if {[catch {read_change_list $::env(CHANGES)} changes]} {
    check "change list" 0 $changes
    exit 1
}
set cells  [dict get $manifest cells]
set tied   [dict get $manifest tied]
set clocks [dict get $manifest clocks]
check "manifest" 1 "[dict size $cells] cells, [dict size $tied] tied pins, [dict size $clocks] clock pins"

# Pins of the change list's connect lines, by spare
set connected [dict create]
set foreign {}
foreach entry [dict get $changes connects] {
    lassign $entry name pin net
    if {![dict exists $cells $name]} {
        lappend foreign $name
    }
    dict set connected $name $pin $net
}
check "change list" [expr {[llength $foreign] == 0}] \
    [expr {[llength $foreign] ? "connects cells outside the manifest [listed $foreign]" : \
        "[llength [dict get $changes connects]] connect lines on [dict size $connected] spares"}]

read_db $::env(IN)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Places agree to one database unit
set place_tolerance 1

# =============================================================================
# Cells
# =============================================================================

set missing {}
set wrong_master {}
set moved {}
set turned {}
set loose {}
set touchable {}
foreach {name entry} $cells {
    lassign $entry master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend missing $name
        continue
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend wrong_master "$name [[$inst getMaster] getName]"
    }
    lassign [$inst getLocation] inst_x inst_y
    if {abs($inst_x - round($x * $dbu)) > $place_tolerance || abs($inst_y - round($y * $dbu)) > $place_tolerance} {
        lappend moved $name
    }
    if {[$inst getOrient] ne $orient} {
        lappend turned $name
    }
    # FIRM is the database's name for DEF's FIXED
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend loose "$name [$inst getPlacementStatus]"
    }
    # Spare flops are fixed but not dont_touch (flow/4_spares.tcl)
    if {![$inst isDoNotTouch] && ![scan_is_flop $inst]} {
        lappend touchable $name
    }
}
set extra {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $cells [$inst getName]]} {
        lappend extra [$inst getName]
    }
}
check "spares present" [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? "missing [listed $missing]" : "[dict size $cells] of [dict size $cells]"}]
check "spare masters" [expr {[llength $wrong_master] == 0}] \
    [expr {[llength $wrong_master] ? "changed [listed $wrong_master]" : "as in the manifest"}]
check "spare places" [expr {[llength $moved] == 0}] \
    [expr {[llength $moved] ? "moved [listed $moved]" : "as in the manifest"}]
check "spare orientations" [expr {[llength $turned] == 0}] \
    [expr {[llength $turned] ? "changed [listed $turned]" : "as in the manifest"}]
check "spare status" [expr {[llength $loose] == 0}] \
    [expr {[llength $loose] ? "not fixed [listed $loose]" : "every spare fixed"}]
check "spare dont_touch" [expr {[llength $touchable] == 0}] \
    [expr {[llength $touchable] ? "not set on [listed $touchable]" : "on every spare gate and tie"}]
check "spares listed" [expr {[llength $extra] == 0}] \
    [expr {[llength $extra] ? "not in the manifest [listed $extra]" : "no spare outside the manifest"}]

# =============================================================================
# Connections
# =============================================================================

# Each signal pin of each spare against what it should be: the change
# list's net, else its tie net, its clock port, the scan stitch's nets
# (SCD, SCE) or its chain net (a flop's Q), a tie net for a tie cell's
# output, else open
set tie_net_names [dict create]
foreach net_name [dict values $tied] {
    dict set tie_net_names $net_name 1
}
set wrong_used {}
set wrong_unused {}
set used_count 0
foreach {name entry} $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set is_used [dict exists $connected $name]
    if {$is_used} {
        incr used_count
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {$is_used && [dict exists $connected $name $pin]} {
            set expected [dict get $connected $name $pin]
            set passed [expr {$net_name eq $expected}]
        } elseif {[dict exists $tied "$name $pin"]} {
            set expected [dict get $tied "$name $pin"]
            set passed [expr {$net_name eq $expected}]
        } elseif {[dict exists $clocks "$name $pin"]} {
            set expected "clock [dict get $clocks "$name $pin"]"
            set passed [expr {[scan_clock_root $iterm] eq [dict get $clocks "$name $pin"]}]
        } elseif {[string match sg13g2_tie* [[$inst getMaster] getName]] && [$iterm isOutputSignal]} {
            set expected "a tie net of the manifest"
            set passed [dict exists $tie_net_names $net_name]
        } elseif {[scan_is_flop $inst] && $pin in [list $scan_data_pin $scan_enable_pin $scan_output_pin]} {
            set expected "a scan net"
            set passed [expr {$net_name ne ""}]
        } else {
            set expected "open"
            set passed [expr {$net_name eq ""}]
        }
        if {!$passed} {
            set item "$name/$pin on '$net_name', not $expected"
            if {$is_used} {
                lappend wrong_used $item
            } else {
                lappend wrong_unused $item
            }
        }
    }
}
check "unused spares" [expr {[llength $wrong_unused] == 0}] \
    [expr {[llength $wrong_unused] ? "changed [listed $wrong_unused]" : \
        "[expr {[dict size $cells] - $used_count}] spares as the spares stage left them"}]
check "used spares" [expr {[llength $wrong_used] == 0}] \
    [expr {[llength $wrong_used] ? "other connections [listed $wrong_used]" : \
        "$used_count spares with exactly the change list's connections"}]

# Each tie net that still holds a pin: one driver, its spare tie cell,
# no port, dont_touch
set bad_nets {}
set tie_nets [lsort -unique [dict values $tied]]
foreach net_name $tie_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        lappend bad_nets "$net_name missing"
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[$iterm getInst] getName]
        }
    }
    if {[llength $drivers] != 1 || ![dict exists $cells [lindex $drivers 0]]
        || ![string match sg13g2_tie* [[[$block findInst [lindex $drivers 0]] getMaster] getName]]
        || [llength [$net getBTerms]] > 0 || ![$net isDoNotTouch]} {
        lappend bad_nets $net_name
    }
}
check "spare tie nets" [expr {[llength $bad_nets] == 0}] \
    [expr {[llength $bad_nets] ? "not one spare tie driver or not dont_touch [listed $bad_nets]" : \
        "[llength $tie_nets] nets, each driven by its spare tie cell, dont_touch"}]

# =============================================================================
# Scan chains
# =============================================================================

# Every spare flop is a link of one chain from scan_in[i] to scan_out[i],
# walked as report_scan_chains of flow/scan_stitch.tcl walks them
set in_chain [dict create]
set chain_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net  [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    while {$net ne "NULL"} {
        set loads [scan_data_loads $net]
        if {[llength $loads] != 1 || [dict exists $in_chain [[lindex $loads 0] getName]]} {
            break
        }
        set inst [lindex $loads 0]
        dict set in_chain [$inst getName] $chain
        incr length
        set net [[$inst findITerm $scan_output_pin] getNet]
    }
    lappend chain_lengths $length
}
set off_chain {}
set flops 0
set used_flops 0
foreach {name entry} $cells {
    if {![string match sg13g2_sdf* [lindex $entry 0]]} {
        continue
    }
    incr flops
    if {[dict exists $connected $name]} {
        incr used_flops
    }
    if {![dict exists $in_chain $name]} {
        lappend off_chain $name
    }
}
check "spare flops in chains" [expr {[llength $off_chain] == 0}] \
    [expr {[llength $off_chain] ? "not in a chain [listed $off_chain]" : \
        "$flops of $flops ($used_flops used); chain lengths $chain_lengths"}]

# =============================================================================
# Verdict
# =============================================================================

if {$failures > 0} {
    puts "check_meco_spares: $failures checks failed"
    exit 1
}
puts "check_meco_spares: every check passed"
