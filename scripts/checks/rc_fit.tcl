# Per-layer and via RC for estimation, fitted to OpenRCX on a routed level

source flow/scripts/open.tcl
source scripts/checks/rc_common.tcl
set rc_dir build/checks_timing/rc
set output $rc_dir/rc_fit_$design.tcl
if {[info exists ::env(RC_OUTPUT)]} {
    set output $::env(RC_OUTPUT)
}
set session $rc_dir/[file rootname [file tail $output]]
set_propagated_clock [all_clocks]
set tech [ord::get_db_tech]

# Extracted figures of every signal and clock net
set spef $rc_dir/$design.spef
read_spef $spef
set extracted [record_nets $spef]
set lengths [route_lengths ${session}_lengths.txt]

# Wire and via resistance as extracted, in ohms per um and per via
set wire_resistance {}
set channel [open $rc_dir/$design.wires r]
foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line layer ohms length
    dict set wire_resistance $layer $ohms
}
close $channel
set via_resistance {}
set channel [open $rc_dir/$design.vias r]
foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line layer ohms count
    dict set via_resistance $layer $ohms
}
close $channel

# Probes
# The estimate is linear in each layer's values, so one global-route estimate
# with a unit value on one layer, and almost nothing on the others, gives
# every net's share on that layer exactly as the estimator counts it (pin
# stubs and all). Zero would mean "unset" to set_layer_rc, hence 1e-12. With
# two corners the estimate writes one SPEF for each, named after the corner.
set probe 1.0e-3
set routing_layers {}
set cut_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        lappend routing_layers [$layer getName]
    } elseif {[$layer getType] eq "CUT"} {
        lappend cut_layers [$layer getName]
    }
}
proc clear_layers {} {
    global routing_layers cut_layers
    foreach layer $routing_layers {
        set_layer_rc -layer $layer -resistance 1e-12 -capacitance 1e-12
    }
    foreach layer $cut_layers {
        catch {set_layer_rc -via $layer -resistance 1e-12}
    }
}
set probe_spef ${session}_probe.spef
set missed [estimate_complete $probe_spef]
puts "rc_fit: [dict size $missed] nets whose restored routes missed pins; every global route built again"

# With RC_DENSITY set, each layer also gets a coupling term on the local
# density of the global routes (route_density), for the RC checks alone.
set density {}
if {[info exists ::env(RC_DENSITY)]} {
    write_global_route_segments ${session}_segments.txt
    set density [route_density ${session}_segments.txt]
}
set shares {}
foreach layer $routing_layers {
    clear_layers
    set_layer_rc -layer $layer -resistance $probe -capacitance $probe
    estimate_parasitics -global_routing -spef_file $probe_spef
    dict set shares $layer [record_nets [file rootname $probe_spef]_slow.spef]
}

# Layers that carry wire in the estimate, against the 1e-12 left on the others
set layer_total {}
foreach layer $routing_layers {
    set total 0.0
    dict for {net figures} [dict get $shares $layer] {
        set total [expr {$total + [lindex $figures 1]}]
    }
    dict set layer_total $layer $total
}
set largest [tcl::mathfunc::max {*}[dict values $layer_total]]
set active {}
foreach layer $routing_layers {
    if {[dict get $layer_total $layer] > 1e-4 * $largest} {
        lappend active $layer
    }
}
puts "layers with estimated wire: $active"

# Capacitance fit
# The bar counts nets above 10 fF within 10%, so the fit is over those nets
# and on relative error, reweighted a few times towards the least absolute
# error, which keeps the scatter of the global routes from pulling the median
# off. Resistance is not fitted by net: the estimate counts fewer vias than
# the router makes, and the vias outweigh the wire, which leaves the wire's
# share ill-conditioned. It is taken per layer from the extracted segments.
# RC_AGREE set to a tolerance fits only nets whose global route agrees with
# the detailed route within it, in length and in its share on each layer.
# Every net is fitted otherwise: fits on agreeing nets alone correlated worse
# at both levels, because their values carry no pin stubs and no detours.
set agree all
if {[info exists ::env(RC_AGREE)]} {
    set agree $::env(RC_AGREE)
}
proc topology_agrees {net tolerance} {
    global lengths
    if {$tolerance eq "all"} {
        return 1
    }
    if {![dict exists $lengths $net global] || ![dict exists $lengths $net detailed]} {
        return 0
    }
    set global [dict get $lengths $net global]
    set detailed [dict get $lengths $net detailed]
    set global_total [tcl::mathop::+ 0.0 {*}[dict values $global]]
    set detailed_total [tcl::mathop::+ 0.0 {*}[dict values $detailed]]
    if {$detailed_total <= 0.0 || $global_total <= 0.0 ||
        abs($global_total - $detailed_total) > $tolerance * $detailed_total} {
        return 0
    }
    set mismatch 0.0
    foreach layer [lsort -unique [concat [dict keys $global] [dict keys $detailed]]] {
        set share_global [expr {[dict exists $global $layer] ? [dict get $global $layer] / $global_total : 0.0}]
        set share_detailed [expr {[dict exists $detailed $layer] ? [dict get $detailed $layer] / $detailed_total : 0.0}]
        set mismatch [expr {$mismatch + abs($share_global - $share_detailed) / 2.0}]
    }
    return [expr {$mismatch <= $tolerance}]
}
set cap_rows {}
set cap_targets {}
set candidates 0
dict for {net figures} $extracted {
    lassign $figures type capacitance
    set row {}
    foreach layer $active {
        lappend row [lindex [dict get $shares $layer $net] 1]
    }
    if {[dict size $density]} {
        foreach layer $active {
            lappend row [expr {[dict exists $density $net $layer] ? 1e-15 * [dict get $density $net $layer] : 0.0}]
        }
    }
    if {$capacitance > 10e-15 && [tcl::mathop::+ {*}$row] > 0.0} {
        incr candidates
    }
    if {$capacitance > 10e-15 && [tcl::mathop::+ {*}$row] > 0.0 && [topology_agrees $net $agree]} {
        lappend cap_rows $row
        lappend cap_targets $capacitance
    }
}
set cap_weights {}
foreach target $cap_targets {
    lappend cap_weights [expr {1.0 / $target}]
}
for {set round 0} {$round < 8} {incr round} {
    set cap_scale [least_squares $cap_rows $cap_targets $cap_weights]
    set cap_weights {}
    foreach row $cap_rows target $cap_targets {
        set estimate 0.0
        foreach share $row scale $cap_scale {
            set estimate [expr {$estimate + $share * $scale}]
        }
        set error [expr {abs($estimate - $target) / $target}]
        lappend cap_weights [expr {1.0 / $target / sqrt(max($error, 0.01))}]
    }
}
set density_scale [lrange $cap_scale [llength $active] end]
set cap_scale [lrange $cap_scale 0 [expr {[llength $active] - 1}]]
set res_scale {}
foreach layer $active {
    if {![dict exists $wire_resistance $layer]} {
        puts "rc_fit: FAIL no extracted wire on $layer"
        exit 1
    }
    lappend res_scale [expr {[dict get $wire_resistance $layer] / 1000.0 / $probe}]
}
puts "capacitance fitted on [llength $cap_targets] of $candidates nets above 10 fF (topology agreement $agree)"
if {[llength $cap_targets] < 10 * [llength $active]} {
    puts "rc_fit: FAIL only [llength $cap_targets] nets to fit [llength $active] layers"
    exit 1
}

# Wire values for placement estimates
# The placement estimate takes each net's Steiner tree at one value per um,
# with no layer and no via, so these values are fitted on their own:
# capacitance and resistance per um of Steiner length against the extracted
# net, which carries the routes' detours and vias. A mean of the layers'
# values, as release 1.3's fits gave, left placement 0.83 ns (track) and
# 1.72 ns (top) optimistic against sign-off.
clear_layers
set_wire_rc -signal -resistance $probe -capacitance $probe
set_wire_rc -clock -resistance $probe -capacitance $probe
set steiner_spef ${session}_steiner.spef
estimate_parasitics -placement -spef_file $steiner_spef
set steiner [record_nets [file rootname $steiner_spef]_slow.spef]

# One value for each net type and quantity, on relative error over the nets
# above 10 fF, reweighted towards the least absolute error as the layers are.
# Short nets would pull the resistance up: their vias outweigh their wire.
proc fit_wire {type column} {
    global extracted steiner probe
    set rows {}
    set targets {}
    dict for {net figures} $extracted {
        if {[lindex $figures 0] ne $type || ![dict exists $steiner $net] || [lindex $figures 1] <= 10e-15} {
            continue
        }
        set target [lindex $figures $column]
        set estimate [lindex [dict get $steiner $net] $column]
        if {$target > 0.0 && $estimate > 0.0} {
            lappend rows [list $estimate]
            lappend targets $target
        }
    }
    if {[llength $targets] < 10} {
        puts "rc_fit: FAIL only [llength $targets] $type nets to fit wire [lindex {- capacitance resistance} $column]"
        exit 1
    }
    set weights {}
    foreach target $targets {
        lappend weights [expr {1.0 / $target}]
    }
    for {set round 0} {$round < 8} {incr round} {
        set scale [lindex [least_squares $rows $targets $weights] 0]
        set weights {}
        foreach row $rows target $targets {
            set error [expr {abs([lindex $row 0] * $scale - $target) / $target}]
            lappend weights [expr {1.0 / $target / sqrt(max($error, 0.01))}]
        }
    }
    puts [format "wire %s %s fitted on %d nets" $type [lindex {- capacitance resistance} $column] [llength $targets]]
    return [expr {$scale * $probe}]
}

set wire_values {}
foreach type {signal clock} {
    dict set wire_values $type [list [fit_wire $type 2] [fit_wire $type 1]]
}

# Generated file
set channel [open $rc_dir/$design.source r]
set source_file [string trim [read $channel]]
close $channel
foreach layer $active scale_c $cap_scale scale_r $res_scale {
    if {$scale_c <= 0.0 || $scale_r <= 0.0} {
        puts "rc_fit: FAIL $layer fitted to resistance [expr {$scale_r * $probe}], capacitance [expr {$scale_c * $probe}]"
        exit 1
    }
}
set channel [open $output w]
puts $channel "# Generated by scripts/checks/rc_fit.tcl (make rc-fit) from $source_file and OpenRCX; do not edit"
puts $channel "# Nominal values in the units of the platform's setRC.tcl: kohm and pF per um, kohm per via."
puts $channel "# Capacitance fitted on [llength $cap_targets] of $candidates nets above 10 fF, topology agreement $agree[expr {[dict size $density] ? {, with a density term} : {}}]."
puts $channel "set rc_layers {"
foreach layer $active scale_c $cap_scale scale_r $res_scale {
    puts $channel [format "    %s {%.5E %.5E}" $layer [expr {$scale_r * $probe}] [expr {$scale_c * $probe}]]
}
puts $channel "}"
puts $channel "set rc_vias {"
dict for {layer ohms} $via_resistance {
    puts $channel [format "    %s %.5E" $layer [expr {$ohms / 1000.0}]]
}
puts $channel "}"
if {[llength $density_scale]} {
    puts $channel "set rc_density {"
    foreach layer $active scale $density_scale {
        puts $channel [format "    %s %.5E" $layer [expr {$scale * $probe}]]
    }
    puts $channel "}"
}
puts $channel "set rc_wire {"
foreach type {signal clock} {
    lassign [dict get $wire_values $type] resistance capacitance
    puts $channel [format "    %s {%.5E %.5E}" $type $resistance $capacitance]
}
puts $channel "}"
set unfitted {}
foreach layer $routing_layers {
    if {$layer ni $active} {
        lappend unfitted $layer
    }
}
puts $channel "# No estimated wire on [join $unfitted {, }] in $design: those keep the platform's values."
close $channel

set channel [open $output r]
puts [read $channel]
close $channel
puts "rc_fit: PASS [llength $active] layers and [dict size $via_resistance] via layers fitted from $source_file, written to $output"
