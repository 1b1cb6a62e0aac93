# =============================================================================
# meco_wires.tcl -- routed wires as paths, held wires, trim and transfer
# =============================================================================

# Sourced by eco/11_meco.tcl and eco/meco_route.tcl. Every procedure works
# on the current block. An opcode or a case that a procedure does not
# handle stops the stage: nothing is skipped.
#
# decode_wire net
#   The net's wire as a list of paths, each a dict: ops, the opcodes to
#   encode it again ({path LAYER TYPE}, {junction ID TYPE}, {point X Y ID},
#   {point_ext X Y EXT ID}, {tech_via VIA ID}, {via VIA ID},
#   {rect DX1 DY1 DX2 DY2}, {rule RULE}), and shapes, what it draws
#   ({rect LAYER X1 Y1 X2 Y2}, {tech_via VIA X Y} or {via VIA X Y}).
# wire_shapes net
#   The shapes of every path of the net.
# wire_length net
#   The length of the net's wire along its points, in database units.
# path_shapes net
#   The net's segments and vias by odb's own path iterator, which leaves
#   out patches; for the check of decode_wire.
# hold_net net
#   Makes the net special with its shapes as special wires, and destroys
#   its wire. Returns the shape count.
# add_special_wires net shapes
#   Adds the shapes (as wire_shapes gives them) to the net as special
#   wires.
# trim_net net released ?ignored?
#   Removes the branches of the net's wire that reached the pins in
#   released (list of {instance pin}), now on other nets, and keeps every
#   other path as it is; pins in ignored, new to the net, need no wire.
#   Returns the count of paths removed, or -1 when the wire can't be
#   trimmed so: then nothing has changed.
# branch_target net pins
#   The segment of the net's wire on Metal2 to Metal5, at least
#   branch_target_length long, nearest to the centre of pins (list of
#   {instance pin}), {layer x1 y1 x2 y2}, or empty if the wire has none:
#   where a branch from those pins joins the wire.
# wire_opens net
#   The net's pins that its wire does not join to the rest; empty when
#   every pin is joined.
# marker_nets report
#   The nets of each marker of a detailed router report, one list a
#   marker, each marker once.
# antenna_nets report
#   The nets that a check_antennas report marks as violating.
# write_wires channel nets
#   Writes each net's paths as text: "net NAME", one opcode a line, "end".
# read_wires path
#   Reads such a file: dict of net name to list of paths (ops only).
# encode_wire net paths
#   Builds the net's wire from paths; the net must have none.

# Clearance round a released pin that a trimmed wire must keep on Metal1
# and Metal2: one Metal2 track pitch (database units)
set trim_clearance 480

# Shortest wire segment that a branch may join: three Metal2 track
# pitches (database units), so that the router finds a track on it
set branch_target_length 1440

# Opcodes of dbWireDecoder::next
array set wire_opcode {
    0 path  1 junction  2 short  3 vwire  4 point  5 point_ext  6 via
    7 tech_via  8 rect  9 iterm  10 bterm  11 rule  12 end
}

# =============================================================================
# Decoding
# =============================================================================

proc decode_wire {net} {
    global wire_opcode
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set name    [$net getName]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths  {}
    set ops    {}
    set shapes {}
    # Point of each junction id, for branches
    set points [dict create]
    set rule   NULL
    set layer  NULL
    set prev   {}
    while {1} {
        set op $wire_opcode([$decoder next])
        if {$op in {end path junction} && [llength $ops] > 0} {
            lappend paths [dict create ops $ops shapes $shapes]
            set ops {}
            set shapes {}
        }
        switch -- $op {
            end {
                break
            }
            path {
                set layer [$decoder getLayer]
                lappend ops [list path [$layer getName] [$decoder getWireType]]
                set prev {}
                set rule NULL
            }
            junction {
                set layer [$decoder getLayer]
                set id [$decoder getJunctionValue]
                if {![dict exists $points $id]} {
                    error "decode_wire: $name: junction $id has no point"
                }
                lappend ops [list junction $id [$decoder getWireType]]
                lassign [dict get $points $id] x y
                set prev [list $x $y ""]
                set rule NULL
            }
            point - point_ext {
                set layer [$decoder getLayer]
                set id [$decoder getJunctionId]
                if {$op eq "point"} {
                    lassign [$decoder getPoint] x y
                    set ext ""
                    lappend ops [list point $x $y $id]
                } else {
                    lassign [$decoder getPoint_ext] x y ext
                    lappend ops [list point_ext $x $y $ext $id]
                }
                dict set points $id [list $x $y]
                if {[llength $prev] > 0} {
                    set segment [segment_box $name $layer $rule $prev [list $x $y $ext]]
                    if {[llength $segment] > 0} {
                        lappend shapes [list rect [$layer getName] {*}$segment]
                    }
                }
                set prev [list $x $y $ext]
            }
            tech_via - via {
                lassign [$decoder getPoint] x y
                set id [$decoder getJunctionId]
                dict set points $id [list $x $y]
                set via [expr {$op eq "tech_via" ? [$decoder getTechVia] : [$decoder getVia]}]
                lappend ops [list $op [$via getName] $id]
                lappend shapes [list $op [$via getName] $x $y]
                set layer [$decoder getLayer]
                set prev [list $x $y ""]
            }
            rect {
                # The decoder's getRect has no Tcl binding; a patch's four
                # offsets from the last point follow its opcode in the data
                set id [$decoder getJunctionId]
                lassign [lmap k {0 1 2 3} {$wire getData [expr {$id + $k}]}] dx1 dy1 dx2 dy2
                lappend ops [list rect $dx1 $dy1 $dx2 $dy2]
                lassign $prev x y
                lappend shapes [list rect [$layer getName] [expr {$x + $dx1}] [expr {$y + $dy1}] \
                    [expr {$x + $dx2}] [expr {$y + $dy2}]]
            }
            rule {
                set rule [[$decoder getRule] getNonDefaultRule]
                lappend ops [list rule [$rule getName]]
            }
            iterm - bterm {
            }
            default {
                error "decode_wire: $name: opcode $op not handled"
            }
        }
    }
    return $paths
}

# A segment's box: as wide as its rule's or its layer's width, extended
# past each end by half the width unless the point gives its own extension
proc segment_box {name layer rule from to} {
    lassign $from x0 y0 ext0
    lassign $to x1 y1 ext1
    if {$x0 == $x1 && $y0 == $y1} {
        return {}
    }
    set width [$layer getWidth]
    if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            set width [$layer_rule getWidth]
        }
    }
    set half [expr {$width / 2}]
    if {$ext0 eq ""} { set ext0 $half }
    if {$ext1 eq ""} { set ext1 $half }
    if {$y0 == $y1} {
        if {$x0 < $x1} {
            return [list [expr {$x0 - $ext0}] [expr {$y0 - $half}] [expr {$x1 + $ext1}] [expr {$y0 + $half}]]
        }
        return [list [expr {$x1 - $ext1}] [expr {$y0 - $half}] [expr {$x0 + $ext0}] [expr {$y0 + $half}]]
    }
    if {$x0 == $x1} {
        if {$y0 < $y1} {
            return [list [expr {$x0 - $half}] [expr {$y0 - $ext0}] [expr {$x0 + $half}] [expr {$y1 + $ext1}]]
        }
        return [list [expr {$x0 - $half}] [expr {$y1 - $ext1}] [expr {$x0 + $half}] [expr {$y0 + $ext0}]]
    }
    error "segment_box: $name: diagonal segment from $x0 $y0 to $x1 $y1"
}

# Length of the net's wire along its paths' points, in database units
proc wire_length {net} {
    set length 0
    foreach path [decode_wire $net] {
        set previous {}
        foreach op [dict get $path ops] {
            if {[lindex $op 0] in {point point_ext}} {
                lassign $op - x y
                if {[llength $previous] > 0} {
                    lassign $previous x0 y0
                    incr length [expr {abs($x - $x0) + abs($y - $y0)}]
                }
                set previous [list $x $y]
            }
        }
    }
    return $length
}

proc wire_shapes {net} {
    set shapes {}
    foreach path [decode_wire $net] {
        lappend shapes {*}[dict get $path shapes]
    }
    return $shapes
}

proc path_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set step     [odb::dbWirePathShape]
    set shapes   {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set kind tech_via
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                    set kind via
                }
                set box [$via getBBox]
                lappend shapes [list $kind [$via getName] \
                    [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
            } else {
                lappend shapes [list rect [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

# =============================================================================
# Held nets
# =============================================================================

proc hold_net {net} {
    set shapes [wire_shapes $net]
    if {[llength $shapes] > 0} {
        add_special_wires $net $shapes
        odb::dbWire_destroy [$net getWire]
    }
    $net setSpecial
    return [llength $shapes]
}

proc add_special_wires {net shapes} {
    set tech  [ord::get_db_tech]
    set block [ord::get_db_block]
    if {[llength $shapes] > 0} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            switch -- [lindex $shape 0] {
                rect {
                    lassign $shape - layer_name x1 y1 x2 y2
                    odb::dbSBox_create $swire [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 NONE
                }
                tech_via {
                    lassign $shape - via_name x y
                    odb::dbSBox_create $swire [$tech findVia $via_name] $x $y NONE
                }
                via {
                    lassign $shape - via_name x y
                    odb::dbSBox_create $swire [$block findVia $via_name] $x $y NONE
                }
            }
        }
    }
}

# =============================================================================
# Trim
# =============================================================================

# Metal boxes of a shape: {layer x1 y1 x2 y2}
proc shape_metal_boxes {shape} {
    set tech  [ord::get_db_tech]
    set block [ord::get_db_block]
    switch -- [lindex $shape 0] {
        rect {
            return [list [lrange $shape 1 end]]
        }
        tech_via - via {
            lassign $shape kind via_name x y
            set via [expr {$kind eq "tech_via" ? [$tech findVia $via_name] : [$block findVia $via_name]}]
            set boxes {}
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
            return $boxes
        }
    }
}

# Boxes touch when on one layer and overlapping or abutting
proc boxes_touch {first second} {
    foreach a $first {
        lassign $a layer ax1 ay1 ax2 ay2
        foreach b $second {
            lassign $b other bx1 by1 bx2 by2
            if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
                return 1
            }
        }
    }
    return 0
}

# Layers on which two lists of boxes touch
proc touch_layers {first second} {
    set layers {}
    foreach a $first {
        lassign $a layer ax1 ay1 ax2 ay2
        foreach b $second {
            lassign $b other bx1 by1 bx2 by2
            if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
                lappend layers $layer
            }
        }
    }
    return [lsort -unique $layers]
}

proc branch_target {net pins} {
    set block [ord::get_db_block]
    set xs {}
    set ys {}
    foreach entry $pins {
        lassign $entry inst_name pin
        foreach box [iterm_boxes [[$block findInst $inst_name] findITerm $pin]] {
            lassign $box layer x1 y1 x2 y2
            lappend xs [expr {($x1 + $x2) / 2}]
            lappend ys [expr {($y1 + $y2) / 2}]
        }
    }
    if {[llength $xs] == 0} {
        return ""
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set best ""
    set best_distance ""
    foreach shape [wire_shapes $net] {
        lassign $shape kind layer x1 y1 x2 y2
        if {$kind ne "rect" || $layer ni {Metal2 Metal3 Metal4 Metal5}
            || max($x2 - $x1, $y2 - $y1) < $::branch_target_length} {
            continue
        }
        set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
        set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
        if {$best_distance eq "" || $dx + $dy < $best_distance} {
            set best_distance [expr {$dx + $dy}]
            set best [list $layer $x1 $y1 $x2 $y2]
        }
    }
    return $best
}

# Pin boxes of an instance pin or a port
proc iterm_boxes {iterm} {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $boxes
}
proc bterm_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc trim_net {net released {ignored {}}} {
    set block [ord::get_db_block]
    set paths [decode_wire $net]
    set count [llength $paths]
    if {$count == 0} {
        return -1
    }
    # Only plain paths: each starts with path and has no branch or rule
    set boxes {}
    set vias  {}
    foreach path $paths {
        foreach op [dict get $path ops] {
            if {[lindex $op 0] in {junction rule}} {
                return -1
            }
        }
        set has_via 0
        foreach shape [dict get $path shapes] {
            if {[lindex $shape 0] ne "rect"} {
                set has_via 1
            }
        }
        lappend vias $has_via
        set path_boxes {}
        foreach shape [dict get $path shapes] {
            lappend path_boxes {*}[shape_metal_boxes $shape]
        }
        lappend boxes $path_boxes
    }

    # Pins that stay and pins that left; pins new to the net have no wire
    set kept_pins {}
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $ignored [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]] >= 0} {
            continue
        }
        lappend kept_pins [iterm_boxes $iterm]
    }
    foreach bterm [$net getBTerms] {
        lappend kept_pins [bterm_boxes $bterm]
    }
    set left_pins {}
    foreach entry $released {
        lassign $entry inst_name pin
        lappend left_pins [iterm_boxes [[$block findInst $inst_name] findITerm $pin]]
    }

    # Paths on kept pins, paths on released pins, and neighbours
    set on_kept [dict create]
    set on_left [dict create]
    set neighbours [dict create]
    for {set i 0} {$i < $count} {incr i} {
        dict set neighbours $i {}
        foreach pin $kept_pins {
            if {[boxes_touch [lindex $boxes $i] $pin]} {
                dict set on_kept $i 1
            }
        }
        foreach pin $left_pins {
            if {[boxes_touch [lindex $boxes $i] $pin]} {
                dict set on_left $i 1
            }
        }
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[boxes_touch [lindex $boxes $i] [lindex $boxes $j]]} {
                dict lappend neighbours $i $j
                dict lappend neighbours $j $i
            }
        }
    }
    if {[dict size $on_left] == 0} {
        return -1
    }

    # Remove the paths on released pins, then every path that is left
    # with one neighbour or none, is on no kept pin, and touched a removed
    # path: the branch back to where it met the rest of the wire
    set removed [dict create]
    set queue {}
    foreach i [dict keys $on_left] {
        if {[dict exists $on_kept $i]} {
            return -1
        }
        dict set removed $i 1
        lappend queue $i
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue i]
        foreach j [dict get $neighbours $i] {
            if {[dict exists $removed $j] || [dict exists $on_kept $j]} {
                continue
            }
            # A segment or patch goes with one neighbour left; a via also
            # when what is left touches it on one of its metals only
            set degree 0
            set layers [dict create]
            foreach k [dict get $neighbours $j] {
                if {![dict exists $removed $k]} {
                    incr degree
                    foreach layer [touch_layers [lindex $boxes $j] [lindex $boxes $k]] {
                        dict set layers $layer 1
                    }
                }
            }
            if {$degree <= 1 || ([lindex $vias $j] && [dict size $layers] <= 1)} {
                dict set removed $j 1
                lappend queue $j
            }
        }
    }

    # What stays must be one connected piece that reaches every kept pin
    set kept {}
    for {set i 0} {$i < $count} {incr i} {
        if {![dict exists $removed $i]} {
            lappend kept $i
        }
    }
    if {[llength $kept] == 0} {
        return -1
    }
    set reached [dict create [lindex $kept 0] 1]
    set queue [list [lindex $kept 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue i]
        foreach j [dict get $neighbours $i] {
            if {![dict exists $removed $j] && ![dict exists $reached $j]} {
                dict set reached $j 1
                lappend queue $j
            }
        }
    }
    if {[dict size $reached] != [llength $kept]} {
        return -1
    }
    foreach pin $kept_pins {
        set touched 0
        foreach i $kept {
            if {[boxes_touch [lindex $boxes $i] $pin]} {
                set touched 1
                break
            }
        }
        if {!$touched} {
            return -1
        }
    }

    # A wire that passes over a released pin would leave no room there for
    # the pin's new net (on the first trial a trimmed tie net kept its
    # Metal2 trunk over a spare's input, which the new net then shorted)
    foreach pin $left_pins {
        set reach {}
        foreach box $pin {
            lassign $box layer x1 y1 x2 y2
            foreach metal {Metal1 Metal2} {
                lappend reach [list $metal [expr {$x1 - $::trim_clearance}] [expr {$y1 - $::trim_clearance}] \
                    [expr {$x2 + $::trim_clearance}] [expr {$y2 + $::trim_clearance}]]
            }
        }
        foreach i $kept {
            if {[boxes_touch [lindex $boxes $i] $reach]} {
                return -1
            }
        }
    }

    set kept_paths [lmap i $kept {lindex $paths $i}]
    odb::dbWire_destroy [$net getWire]
    encode_wire $net $kept_paths
    return [dict size $removed]
}

# =============================================================================
# Opens
# =============================================================================

# Pins of the net that its wire does not join to the rest: the pins off
# the largest piece of wire, or every pin if the net has pins and no wire
proc wire_opens {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [iterm_boxes $iterm]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName] [bterm_boxes $bterm]]
    }
    if {[llength $pins] < 2} {
        return {}
    }
    set boxes {}
    foreach path [decode_wire $net] {
        set path_boxes {}
        foreach shape [dict get $path shapes] {
            lappend path_boxes {*}[shape_metal_boxes $shape]
        }
        lappend boxes $path_boxes
    }
    # Pieces: paths and pins joined where their boxes touch, since a pin's
    # own metal may join two wires
    set nodes $boxes
    foreach pin $pins {
        lappend nodes [lindex $pin 1]
    }
    set count [llength $nodes]
    set piece [dict create]
    for {set i 0} {$i < $count} {incr i} {
        if {[dict exists $piece $i]} {
            continue
        }
        dict set piece $i $i
        set queue [list $i]
        while {[llength $queue] > 0} {
            set queue [lassign $queue j]
            for {set k 0} {$k < $count} {incr k} {
                if {![dict exists $piece $k] && [boxes_touch [lindex $nodes $j] [lindex $nodes $k]]} {
                    dict set piece $k $i
                    lappend queue $k
                }
            }
        }
    }
    # The piece with the most pins is the net; the other pins are open
    set first [llength $boxes]
    set pins_of [dict create]
    for {set p 0} {$p < [llength $pins]} {incr p} {
        dict lappend pins_of [dict get $piece [expr {$first + $p}]] [lindex $pins $p 0]
    }
    set main ""
    set size 0
    dict for {id names} $pins_of {
        if {[llength $names] > $size} {
            set main $id
            set size [llength $names]
        }
    }
    set opens {}
    dict for {id names} $pins_of {
        if {$id ne $main} {
            lappend opens {*}$names
        }
    }
    return $opens
}

# =============================================================================
# Reports
# =============================================================================

proc marker_nets {report} {
    if {![file exists $report]} {
        error "marker_nets: no router report $report"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set markers [dict create]
    foreach {- type sources box} [regexp -all -inline \
            {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
        dict set markers [list $type $sources $box] \
            [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    }
    if {[dict size $markers] == 0 && [string match *violation* $text]} {
        error "marker_nets: $report not understood"
    }
    return [dict values $markers]
}

proc antenna_nets {report} {
    if {![file exists $report]} {
        error "antenna_nets: no antenna report $report"
    }
    set names {}
    set name ""
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            continue
        }
        if {$name ne "" && [string match *VIOLATED* $line] && [lsearch -exact $names $name] < 0} {
            lappend names $name
        }
    }
    close $channel
    return $names
}

# =============================================================================
# Transfer between sessions
# =============================================================================

proc write_wires {channel nets} {
    foreach net $nets {
        puts $channel "net [$net getName]"
        foreach path [decode_wire $net] {
            foreach op [dict get $path ops] {
                puts $channel $op
            }
        }
        puts $channel "end"
    }
}

proc read_wires {path} {
    set wires   [dict create]
    set channel [open $path]
    set number  0
    set name    ""
    set paths   {}
    set ops     {}
    while {[gets $channel line] >= 0} {
        incr number
        set words [regexp -all -inline {\S+} $line]
        set kind  [lindex $words 0]
        set count [llength $words]
        if {$name eq ""} {
            if {$kind ne "net" || $count != 2} {
                close $channel
                error "read_wires: $path:$number: net line expected: $line"
            }
            set name [lindex $words 1]
            continue
        }
        if {$kind eq "end" && $count == 1} {
            if {[llength $ops] > 0} {
                lappend paths [dict create ops $ops]
            }
            dict set wires $name $paths
            set name ""
            set paths {}
            set ops {}
            continue
        }
        set arity [dict create path 3 junction 3 point 4 point_ext 5 tech_via 3 via 3 rect 5 rule 2]
        if {![dict exists $arity $kind] || [dict get $arity $kind] != $count} {
            close $channel
            error "read_wires: $path:$number: line not understood: $line"
        }
        if {$kind in {path junction} && [llength $ops] > 0} {
            lappend paths [dict create ops $ops]
            set ops {}
        }
        lappend ops $words
    }
    close $channel
    if {$name ne ""} {
        error "read_wires: $path: net $name has no end line"
    }
    return $wires
}

proc encode_wire {net paths} {
    set tech  [ord::get_db_tech]
    set block [ord::get_db_block]
    if {[$net getWire] ne "NULL"} {
        error "encode_wire: [$net getName] has a wire already"
    }
    set wire    [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    # Junction ids of the source to those of the new wire
    set ids [dict create]
    foreach path $paths {
        set ops [dict get $path ops]
        # A non-default rule follows the opcode that starts its path
        set ndr ""
        if {[lindex $ops 1 0] eq "rule"} {
            set rule_name [lindex $ops 1 1]
            set ndr [$block findNonDefaultRule $rule_name]
            if {$ndr eq "NULL"} {
                set ndr [$tech findNonDefaultRule $rule_name]
            }
            if {$ndr eq "NULL"} {
                error "encode_wire: [$net getName]: no non-default rule $rule_name"
            }
            set ops [lreplace $ops 1 1]
        }
        foreach op $ops {
            switch -- [lindex $op 0] {
                path {
                    lassign $op - layer_name type
                    set layer [$tech findLayer $layer_name]
                    if {$ndr ne ""} {
                        $encoder newPath $layer $type [$ndr getLayerRule $layer]
                    } else {
                        $encoder newPath $layer $type
                    }
                }
                junction {
                    lassign $op - id type
                    if {![dict exists $ids $id]} {
                        error "encode_wire: [$net getName]: junction $id not yet written"
                    }
                    if {$ndr ne ""} {
                        error "encode_wire: [$net getName]: branch with a non-default rule not handled"
                    }
                    $encoder newPath [dict get $ids $id] $type
                }
                point {
                    lassign $op - x y id
                    dict set ids $id [$encoder addPoint $x $y]
                }
                point_ext {
                    lassign $op - x y ext id
                    dict set ids $id [$encoder addPoint $x $y $ext]
                }
                tech_via {
                    lassign $op - via_name id
                    dict set ids $id [$encoder addTechVia [$tech findVia $via_name]]
                }
                via {
                    lassign $op - via_name id
                    set via [$block findVia $via_name]
                    if {$via eq "NULL"} {
                        error "encode_wire: [$net getName]: no via $via_name in the block"
                    }
                    dict set ids $id [$encoder addVia $via]
                }
                rect {
                    lassign $op - dx1 dy1 dx2 dy2
                    $encoder addRect $dx1 $dy1 $dx2 $dy2
                }
                rule {
                    error "encode_wire: [$net getName]: rule [lindex $op 1] inside a path"
                }
            }
        }
    }
    $encoder end
}
