# =============================================================================
# meco_change_list.tcl -- change list, spare manifest and release hashes
# =============================================================================

# Sourced by eco/11_meco.tcl and scripts/check_meco_spares.tcl. Each reader
# stops on a line that it does not understand, naming the file and line.
#
# read_change_list path
#   Reads a metal-only change list. Lines:
#     # comment
#     connect INSTANCE PIN NET
#     splice INSTANCE PIN OLD_NET NEW_NET
#     net NET DRIVER_INSTANCE DRIVER_PIN LENGTH_UM
#   Returns a dict: connects (list of {instance pin net}), splices (list
#   of {instance pin old_net new_net}), nets (dict of net to {instance
#   pin length_um}). Checks the list on its own: each pin is named once,
#   each new net (prefix clip_) has one net line, whose driver pin is
#   connected to it.
# read_spare_manifest path
#   Reads the spares stage's manifest. Returns a dict: cells (dict of
#   name to {master x y orient}), tied (dict of "name pin" to tie net),
#   clocks (dict of "name pin" to port).
# read_release_hashes path
#   Reads "SHA256  NAME" lines. Returns a dict of name to hash.
# file_sha256 path
#   SHA-256 of a file, by sha256sum.

set new_net_prefix clip_

proc change_list_words {line} {
    return [regexp -all -inline {\S+} $line]
}

proc read_change_list {path} {
    global new_net_prefix
    if {![file readable $path]} {
        error "read_change_list: no change list $path"
    }
    set connects {}
    set splices  {}
    set nets     [dict create]
    set pins     [dict create]
    set channel  [open $path]
    set number   0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        set words [change_list_words $line]
        set where "$path:$number"
        switch -- "[lindex $words 0] [llength $words]" {
            "connect 4" {
                lassign $words - inst pin net
                lappend connects [list $inst $pin $net]
            }
            "splice 5" {
                lassign $words - inst pin old_net new_net
                if {$old_net eq $new_net} {
                    close $channel
                    error "read_change_list: $where: splice onto the same net: $line"
                }
                lappend splices [list $inst $pin $old_net $new_net]
            }
            "net 5" {
                lassign $words - net inst pin length
                if {![string is double -strict $length] || $length <= 0} {
                    close $channel
                    error "read_change_list: $where: length is not a positive number: $line"
                }
                if {![string match ${new_net_prefix}* $net]} {
                    close $channel
                    error "read_change_list: $where: a new net's name starts with $new_net_prefix: $line"
                }
                if {[dict exists $nets $net]} {
                    close $channel
                    error "read_change_list: $where: second net line for $net"
                }
                dict set nets $net [list $inst $pin $length]
                continue
            }
            default {
                close $channel
                error "read_change_list: $where: line not understood: $line"
            }
        }
        # Each pin is changed once
        set key "$inst $pin"
        if {[dict exists $pins $key]} {
            close $channel
            error "read_change_list: $where: pin $inst/$pin changed twice (line [dict get $pins $key])"
        }
        dict set pins $key $number
    }
    close $channel
    if {[llength $connects] + [llength $splices] == 0} {
        error "read_change_list: $path holds no connect or splice line"
    }

    # New nets: each used one has a net line, and each net line's driver
    # pin is connected to its net
    set used [dict create]
    foreach entry $connects {
        dict set used [lindex $entry 2] 1
    }
    foreach entry $splices {
        dict set used [lindex $entry 3] 1
    }
    foreach net [dict keys $used] {
        if {[string match ${new_net_prefix}* $net] && ![dict exists $nets $net]} {
            error "read_change_list: $path: new net $net has no net line"
        }
    }
    dict for {net driver} $nets {
        lassign $driver inst pin
        if {[lsearch -exact $connects [list $inst $pin $net]] < 0} {
            error "read_change_list: $path: driver $inst/$pin of $net has no connect line to it"
        }
    }
    return [dict create connects $connects splices $splices nets $nets]
}

proc read_spare_manifest {path} {
    if {![file readable $path]} {
        error "read_spare_manifest: no spare manifest $path"
    }
    set cells  [dict create]
    set tied   [dict create]
    set clocks [dict create]
    set channel [open $path]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        set words [change_list_words $line]
        switch -- "[lindex $words 0] [llength $words]" {
            "cell 6"  {dict set cells [lindex $words 1] [lrange $words 2 end]}
            "pin 4"   {dict set tied "[lindex $words 1] [lindex $words 2]" [lindex $words 3]}
            "clock 4" {dict set clocks "[lindex $words 1] [lindex $words 2]" [lindex $words 3]}
            default {
                close $channel
                error "read_spare_manifest: $path:$number: line not understood: $line"
            }
        }
    }
    close $channel
    if {[dict size $cells] == 0} {
        error "read_spare_manifest: $path lists no cell"
    }
    return [dict create cells $cells tied $tied clocks $clocks]
}

proc read_release_hashes {path} {
    if {![file readable $path]} {
        error "read_release_hashes: no hash file $path"
    }
    set hashes [dict create]
    set channel [open $path]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^([0-9a-f]{64})  (\S+)$} $line -> hash name]} {
            close $channel
            error "read_release_hashes: $path:$number: line not understood: $line"
        }
        dict set hashes $name $hash
    }
    close $channel
    return $hashes
}

proc file_sha256 {path} {
    if {![file readable $path]} {
        error "file_sha256: no file $path"
    }
    return [lindex [exec sha256sum $path] 0]
}
