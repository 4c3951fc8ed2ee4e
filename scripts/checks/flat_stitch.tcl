# Stitching of the nets that cross a track's edge, from the top's and the track's SPEF

# OpenSTA keeps each level's SPEF with that level's part of a net, so a net
# that crosses a track's edge only gets one side of its wire, and the loads
# beyond the edge see no wire at all. Each such net is written
# here as one flat D_NET, both sides joined at the track's pin, and read
# after the levels' own SPEF files. Coupling capacitance is grounded on the
# net's own node, as read_spef does by default.

namespace eval ::stitch {}

proc ::stitch::resolve {token names} {
    if {[string index $token 0] eq "*"} {
        set index [lindex [split $token :] 0]
        set rest [string range $token [string length $index] end]
        if {![dict exists $names $index]} {
            error "SPEF name $index is not in the name map"
        }
        return "[dict get $names $index]$rest"
    }
    return $token
}

# Nets whose connections match keep, as {name total conns caps resistors}
proc ::stitch::read_nets {path keep} {
    set channel [open $path r]
    set names {}
    set units {}
    set nets {}
    set section header
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        set key [lindex $fields 0]
        switch -- $key {
            *NAME_MAP { set section names; continue }
            *PORTS { set section ports; continue }
            *D_NET {
                set net [resolve [lindex $fields 1] $names]
                set total [lindex $fields 2]
                set conns {}
                set caps {}
                set resistors {}
                set section conn
                continue
            }
            *CONN { continue }
            *CAP { set section cap; continue }
            *RES { set section res; continue }
            *END {
                if {[{*}$keep $conns]} {
                    lappend nets [list $net $total $conns $caps $resistors]
                }
                set section between
                continue
            }
        }
        switch -- $section {
            header {
                if {$key in {*T_UNIT *C_UNIT *R_UNIT *L_UNIT *DIVIDER *DELIMITER}} {
                    dict set units $key [lrange $fields 1 end]
                }
            }
            names { dict set names $key [lindex $fields 1] }
            conn {
                if {$key in {*P *I}} {
                    lappend conns [list $key [resolve [lindex $fields 1] $names] [lindex $fields 2]]
                }
            }
            cap {
                set nodes {}
                foreach token [lrange $fields 1 end-1] {
                    lappend nodes [resolve $token $names]
                }
                lappend caps [list $nodes [lindex $fields end]]
            }
            res {
                lappend resistors [list [resolve [lindex $fields 1] $names] [resolve [lindex $fields 2] $names] \
                    [lindex $fields 3]]
            }
        }
    }
    close $channel
    if {[dict get $units *DIVIDER] ne "/" || [dict get $units *DELIMITER] ne ":"} {
        error "$path does not use / and : as divider and delimiter"
    }
    return [list $units $nets]
}

proc ::stitch::has_port {conns} {
    return [expr {[lsearch -index 0 $conns *P] >= 0}]
}

proc ::stitch::crosses_edge {conns} {
    foreach conn $conns {
        if {[regexp {^u_track\d:} [lindex $conn 1]]} {
            return 1
        }
    }
    return 0
}

# Flat name of a node of one side. Internal nodes of the side's net are
# renumbered into the stitched net, and both names of the track's pin become
# the one junction node.
proc ::stitch::node {token side} {
    upvar 1 key key junctions junctions
    lassign $side level net offset
    set colon [string last : $token]
    if {$colon < 0} {
        if {$level eq "top"} {
            return $token
        }
        return [junction $level $token]
    }
    set prefix [string range $token 0 [expr {$colon - 1}]]
    set suffix [string range $token [expr {$colon + 1}] end]
    if {$prefix eq $net && [string is integer -strict $suffix]} {
        return "$key:[expr {$offset + $suffix}]"
    }
    if {$level eq "top"} {
        if {[regexp {^u_track\d$} $prefix]} {
            return [junction $prefix $suffix]
        }
        return $token
    }
    return "$level/$token"
}

proc ::stitch::junction {instance pin} {
    upvar 1 key key junctions junctions
    if {![dict exists $junctions $instance,$pin]} {
        dict set junctions $instance,$pin "$key:[expr {900000000 + [dict size $junctions]}]"
    }
    return [dict get $junctions $instance,$pin]
}

proc ::stitch::unit_value {unit} {
    lassign $unit value name
    set scales {FF 1e-15 PF 1e-12 NF 1e-9 OHM 1.0 KOHM 1e3 MOHM 1e6}
    return [expr {$value * [dict get $scales [string toupper $name]]}]
}

# Writes the stitched nets and returns their number
proc ::stitch::write_boundary {top_spef track_spef instances path} {
    lassign [read_nets $track_spef ::stitch::has_port] track_units track_nets
    lassign [read_nets $top_spef ::stitch::crosses_edge] top_units top_nets
    # track values in the top's units
    set cap_ratio [expr {[unit_value [dict get $track_units *C_UNIT]] / [unit_value [dict get $top_units *C_UNIT]]}]
    set res_ratio [expr {[unit_value [dict get $track_units *R_UNIT]] / [unit_value [dict get $top_units *R_UNIT]]}]

    # track side of each port
    set by_port {}
    foreach entry $track_nets {
        foreach conn [lindex $entry 2] {
            if {[lindex $conn 0] eq "*P"} {
                dict set by_port [lindex $conn 1] $entry
            }
        }
    }

    set channel [open $path w]
    puts $channel "*SPEF \"ieee 1481-1999\""
    puts $channel "*DESIGN \"rdc_cluster\""
    puts $channel "*DATE \"\""
    puts $channel "*VENDOR \"\""
    puts $channel "*PROGRAM \"scripts/checks/flat_stitch.tcl\""
    puts $channel "*VERSION \"1.0\""
    puts $channel "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
    puts $channel "*DIVIDER /"
    puts $channel "*DELIMITER :"
    puts $channel "*BUS_DELIMITER \[\]"
    foreach unit {*T_UNIT *C_UNIT *R_UNIT *L_UNIT} {
        puts $channel "$unit [dict get $top_units $unit]"
    }
    puts $channel ""

    set count 0
    foreach entry $top_nets {
        lassign $entry top_net top_total top_conns top_caps top_resistors

        # sides, under the top's name of the net, which the timer keys a
        # flat net's parasitics by whichever level drives it
        set sides [list [list top $top_net 0 $entry]]
        set key $top_net
        set offset 0
        foreach conn $top_conns {
            lassign $conn kind name direction
            if {![regexp {^(u_track\d):(.+)$} $name -> instance port]} {
                continue
            }
            if {$instance ni $instances} {
                error "$name on net $top_net is not a track pin"
            }
            # a port that the track leaves unconnected has no net there
            if {![dict exists $by_port $port]} {
                continue
            }
            set track_entry [dict get $by_port $port]
            incr offset 1000000
            lappend sides [list $instance [lindex $track_entry 0] $offset $track_entry]
        }

        set junctions {}
        set conns {}
        set caps {}
        set resistors {}
        set total 0.0
        foreach side $sides {
            lassign $side level net offset side_entry
            lassign $side_entry - side_total side_conns side_caps side_resistors
            set cap_scale [expr {$level eq "top" ? 1.0 : $cap_ratio}]
            set res_scale [expr {$level eq "top" ? 1.0 : $res_ratio}]
            set total [expr {$total + $cap_scale * $side_total}]
            foreach conn $side_conns {
                lassign $conn kind name direction
                if {$level eq "top" && $kind eq "*P"} {
                    lappend conns "*P $name $direction"
                } elseif {$kind eq "*I" && !($level eq "top" && [regexp {^u_track\d:} $name])} {
                    lappend conns "*I [node $name $side] $direction"
                }
            }
            set own_pins {}
            foreach conn $side_conns {
                dict set own_pins [lindex $conn 1] 1
            }
            foreach cap $side_caps {
                lassign $cap nodes value
                foreach token $nodes {
                    set colon [string last : $token]
                    if {$colon < 0 || [dict exists $own_pins $token] ||
                        [string range $token 0 [expr {$colon - 1}]] eq $net} {
                        lappend caps "[node $token $side] [expr {$cap_scale * $value}]"
                        break
                    }
                }
            }
            foreach resistor $side_resistors {
                lassign $resistor from to value
                lappend resistors "[node $from $side] [node $to $side] [expr {$res_scale * $value}]"
            }
        }

        puts $channel "*D_NET $key $total"
        puts $channel "*CONN"
        puts $channel [join $conns "\n"]
        puts $channel "*CAP"
        set index 0
        foreach cap $caps {
            puts $channel "[incr index] $cap"
        }
        puts $channel "*RES"
        set index 0
        foreach resistor $resistors {
            puts $channel "[incr index] $resistor"
        }
        puts $channel "*END\n"
        incr count
    }
    close $channel
    return $count
}
