# =============================================================================
# check_spares.tcl -- spare cells against the spares stage's manifest
# =============================================================================
#
# IN=build/jargeau_pwm/9_final.odb MANIFEST=build/jargeau_pwm/reports/4_spares.txt \
#     openroad -exit scripts/check_spares.tcl
# Every spare of the manifest is present with the same master, place,
# orientation and fixed status, still dont_touch, with the same tie
# connections and clock root. Prints one line per check and exits with 1
# if any fails.

foreach variable {IN MANIFEST} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "FAIL inputs                              set $variable to an existing file"
        exit 1
    }
}
read_db $::env(IN)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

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

# Places agree to one database unit
set place_tolerance 1

# =============================================================================
# Manifest
# =============================================================================

set cells   {}
set pins    {}
set clocks  {}
set unparsed {}
set handle [open $::env(MANIFEST)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- "[lindex $words 0] [llength $words]" {
        "cell 6"  {lappend cells  [lrange $words 1 end]}
        "pin 4"   {lappend pins   [lrange $words 1 end]}
        "clock 4" {lappend clocks [lrange $words 1 end]}
        default   {lappend unparsed $line}
    }
}
close $handle
check "manifest" [expr {[llength $unparsed] == 0 && [llength $cells] > 0}] \
    "[llength $cells] cells, [llength $pins] tied pins, [llength $clocks] clock pins[expr {[llength $unparsed] ? ", unparsed [listed $unparsed]" : ""}]"

# =============================================================================
# Cells
# =============================================================================

set missing {}
set wrong_master {}
set moved {}
set turned {}
set loose {}
set touchable {}
set listed_names [dict create]
foreach entry $cells {
    lassign $entry name master x y orient
    dict set listed_names $name 1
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
        lappend moved [format "%s (%.3f %.3f)" $name [expr {$inst_x / double($dbu)}] [expr {$inst_y / double($dbu)}]]
    }
    if {[$inst getOrient] ne $orient} {
        lappend turned "$name [$inst getOrient]"
    }
    # FIRM is the database's name for DEF's FIXED
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend loose "$name [$inst getPlacementStatus]"
    }
    # Spare flops are fixed but not dont_touch (flow/4_spares.tcl)
    if {![$inst isDoNotTouch] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend touchable $name
    }
}
check "spares present" [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? "missing [listed $missing]" : "[llength $cells] of [llength $cells]"}]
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

# Spares that the manifest does not list
set extra {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $listed_names [$inst getName]]} {
        lappend extra [$inst getName]
    }
}
check "spares listed" [expr {[llength $extra] == 0}] \
    [expr {[llength $extra] ? "not in the manifest [listed $extra]" : "no spare outside the manifest"}]

# =============================================================================
# Ties and clocks
# =============================================================================

# Each tied pin on its tie net, driven by a tie cell of the manifest, and
# the tie net still dont_touch
set untied {}
set tie_nets [dict create]
foreach entry $pins {
    lassign $entry name pin net_name
    set inst [$block findInst $name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
        lappend untied "$name/$pin"
        continue
    }
    dict set tie_nets $net_name $net
}
set bad_nets {}
dict for {net_name net} $tie_nets {
    set drivers [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}}]
    if {[llength $drivers] != 1 || ![dict exists $listed_names [lindex $drivers 0]]
        || ![string match sg13g2_tie* [[[$block findInst [lindex $drivers 0]] getMaster] getName]]
        || [llength [$net getBTerms]] > 0 || ![$net isDoNotTouch]} {
        lappend bad_nets $net_name
    }
}
check "spare tie connections" [expr {[llength $untied] == 0}] \
    [expr {[llength $untied] ? "off their tie net [listed $untied]" : "[llength $pins] pins on their tie nets"}]
check "spare tie nets" [expr {[llength $bad_nets] == 0}] \
    [expr {[llength $bad_nets] ? "not one spare tie driver or not dont_touch [listed $bad_nets]" : "[dict size $tie_nets] nets, each driven by its spare tie cell, dont_touch"}]

# Clock pins: the port at the root, through the tree's buffers, inverters
# and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next ""
        foreach pin {A CLK} {
            set input [[$driver getInst] findITerm $pin]
            if {$input ne "NULL"} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}
set wrong_clock {}
foreach entry $clocks {
    lassign $entry name pin port
    set inst [$block findInst $name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    set root [expr {$iterm eq "NULL" ? "" : [clock_root $iterm]}]
    if {$root ne $port} {
        lappend wrong_clock "$name/$pin '$root'"
    }
}
check "spare clocks" [expr {[llength $wrong_clock] == 0}] \
    [expr {[llength $wrong_clock] ? "wrong root [listed $wrong_clock]" : "[llength $clocks] clock pins on their ports"}]

# =============================================================================
# Verdict
# =============================================================================

if {$failures > 0} {
    puts "check_spares: $failures checks failed"
    exit 1
}
puts "check_spares: every check passed"
