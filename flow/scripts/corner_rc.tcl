# Corner RC
# Sign-off times the slow corner at maximum RC and the fast corner at minimum
# RC: the extracted capacitance times 1.12 and 0.88, resistance unchanged. The
# flow's estimates and its reading of extracted parasitics take the same
# factors, so that every stage repairs what sign-off will time. Without them
# the first routed track read +0.020 ns of setup in the flow and -0.244 ns at
# sign-off, on one 141 fF wire.

set corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# Layer and wire values for each corner that the session has defined, with
# the corner's capacitance factor. A level whose settings name an RC estimate
# (rc_estimate, the project's per-layer and via fit) takes it and nothing of
# the platform's. The fit has values only for layers that carry estimated
# wire, so every signal and clock layer of the level must be among them.
proc apply_corner_rc {corners} {
    global corner_cap_scale
    if {[info exists ::rc_estimate]} {
        apply_fitted_rc $corners
        return
    }
    uplevel #0 [list source $::platform_dir/setRC.tcl]
    set layers {Metal1 8.54576E-03 1e-10 Metal2 2.53519E-03 1.69121E-04 Metal3 1.54329E-03 1.82832E-04
        Metal4 6.31424E-04 1.66454E-04 Metal5 6.84051E-04 8.57431E-05}
    foreach corner $corners {
        set scale [dict get $corner_cap_scale $corner]
        foreach {layer resistance capacitance} $layers {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
        set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
        set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
    }
}

# Routing layers from first to last of a range such as Metal2-TopMetal1
proc layer_range {range} {
    lassign [split $range -] first last
    set names {}
    set inside 0
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getRoutingLevel] == 0} {
            continue
        }
        if {[$layer getName] eq $first} {
            set inside 1
        }
        if {$inside} {
            lappend names [$layer getName]
        }
        if {[$layer getName] eq $last} {
            break
        }
    }
    return $names
}

proc apply_fitted_rc {corners} {
    global corner_cap_scale
    namespace eval ::rc_fit {}
    namespace eval ::rc_fit [list source $::rc_estimate]
    set fitted [dict keys $::rc_fit::rc_layers]
    set used [layer_range $::signal_layers]
    if {[info exists ::clock_layers]} {
        set used [lsort -unique [concat $used [layer_range $::clock_layers]]]
    }
    foreach layer $used {
        if {$layer ni $fitted} {
            error "$::rc_estimate has no value for $layer, which the level routes on"
        }
    }
    foreach corner $corners {
        set scale [dict get $corner_cap_scale $corner]
        dict for {layer values} $::rc_fit::rc_layers {
            lassign $values resistance capacitance
            set_layer_rc -corner $corner -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
        dict for {via resistance} $::rc_fit::rc_vias {
            set_layer_rc -corner $corner -via $via -resistance $resistance
        }
        foreach type {signal clock} {
            lassign [dict get $::rc_fit::rc_wire $type] resistance capacitance
            set_wire_rc -corner $corner -$type -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
    }
    puts "RC estimate from $::rc_estimate on [join $fitted {, }] at [join $corners {, }]"
}

# An extracted SPEF read once for each corner, through a copy whose
# capacitance unit carries the corner's factor.
proc read_corner_spef {path corners} {
    global corner_cap_scale
    foreach corner $corners {
        set scale [dict get $corner_cap_scale $corner]
        set copy [file rootname $path]_$corner.spef
        set in [open $path r]
        set out [open $copy w]
        set done 0
        while {[gets $in line] >= 0} {
            if {!$done && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                set line "*C_UNIT [expr {$value * $scale}] $unit"
                set done 1
            }
            puts $out $line
        }
        close $in
        close $out
        if {!$done} {
            error "$path has no *C_UNIT line"
        }
        read_spef -corner $corner $copy
    }
}
