# Functional ECO, timing repair on extracted parasitics, confined to the new cells

set design $::env(DESIGN)
set build_dir build/$design
source flow/$design/settings.tcl
source build/tech/margins.tcl
source flow/scripts/port_shift.tcl
proc read_list {path} {
    set channel [open $path r]
    set names [split [string trim [read $channel]]]
    close $channel
    return $names
}
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $liberty($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/$::env(STAGE_INPUT)
source $platform_dir/setRC.tcl
source flow/scripts/corner_rc.tcl
apply_corner_rc {slow fast}
set_dont_use [read_list build/tech/dont_use_repair.txt]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set report_dir $build_dir/reports

# Parasitics from eco_extract.tcl, in a session of its own as in the flow
read_corner_spef $build_dir/7_eco_input.spef {slow fast}
set ::clock_tree_built 1
read_flow_sdc flow/sdc/${design}_func.sdc
proc report_slacks {when} {
    foreach {scene side check} {slow max setup fast min hold slow min hold} {
        puts [format "%s, %s at %s: worst slack %.3f ns, total negative slack %.3f ns" $when $check $scene \
            [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side]]
    }
}
report_slacks "ECO before repair"
set output $build_dir/$::env(ECO_OUTPUT)
# The new cones are estimated on global routes until they are routed, and in
# the first run their setup slack fell by 0.30 ns from that estimate to the
# extracted route, so setup is repaired to a margin that covers it.
set eco_setup_margin 0.35
set hold_misses [expr {[sta::worst_slack -scene fast -min] < $eco_hold_margin ||
    [sta::worst_slack -scene slow -min] < $eco_hold_margin}]
set setup_misses [expr {[sta::worst_slack -scene slow -max] < $eco_setup_margin}]

# Repair is confined to the ECO: released cells keep their masters, and only
# nets between new cells can be buffered. The netlist stage has kept the
# released nets within their fanout.
set new_cells [dict create]
foreach name [read_list $report_dir/eco_new_cells.txt] {
    dict set new_cells $name 1
}
set released {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        lappend released [$inst getName]
    }
}
set released_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![dict exists $new_cells [[$iterm getInst] getName]]} {
            lappend released_nets [$net getName]
            break
        }
    }
}
foreach name $released {
    [$block findInst $name] setDoNotTouch 1
}
foreach name $released_nets {
    [$block findNet $name] setDoNotTouch 1
}

proc net_terms {} {
    set terms {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set terms [$net getName] [lsort $names]
    }
    return $terms
}
set before [net_terms]
remove_fillers
set_placement_padding -global -left 0 -right 0
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $routed_wire_length
# Sizing first. Buffering builds its trees from the global routes, which
# the router restores from the guides and which can miss pins on a routed
# database (RSZ-0074 in the second round of the first run), so a stop in
# buffering keeps the sizing and is reported.
if {$setup_misses} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -sequence sizeup,swap
    if {[sta::worst_slack -scene slow -max] < $eco_setup_margin} {
        if {[catch {repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning} message]} {
            puts "ECO repair: buffering stopped: $message"
        }
    }
}
if {$hold_misses} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.0
}
set released_status [dict create]
foreach name $released {
    set inst [$block findInst $name]
    dict set released_status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement {400 100}
dict for {name status} $released_status {
    [$block findInst $name] setPlacementStatus $status
}

set after [net_terms]
if {$before eq $after} {
    puts "ECO repair: nothing to repair"
    filler_placement [read_list build/tech/fill_cells.txt]
    global_connect
    write_db $output
    exit 0
}
set touched 0
dict for {name terms} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "ECO repair: $touched nets routed again"
global_route -end_incremental
set route_args [list -output_drc $report_dir/eco_repair_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas]} {
        break
    }
    puts "ECO antenna round $round"
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/eco_repair_antennas.rpt
filler_placement [read_list build/tech/fill_cells.txt]
global_connect
check_placement -verbose
write_db $output
