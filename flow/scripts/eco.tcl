# Timing ECO on the routed database: hold and setup repair on extracted
# parasitics, with only the touched nets routed again

# The session is opened here rather than by open.tcl, whose placement
# estimate would leave the parasitics in a state that repair refuses next to
# the extracted ones (EST-0104).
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
source flow/scripts/corner_rc.tcl
apply_corner_rc {slow fast}
set_dont_use [read_list build/tech/dont_use_repair.txt]
source flow/scripts/hold_repair.tcl
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Extraction drops the router's patches, so it runs in a session of its own
# (eco_extract.tcl) and this one reads its SPEF.
read_corner_spef $build_dir/7_eco_input.spef {slow fast}
set ::clock_tree_built 1
read_flow_sdc flow/sdc/${design}_func.sdc
foreach {scene side check} {slow max setup fast min hold slow min hold} {
    puts [format "before ECO, %s at %s: worst slack %.3f ns, total negative slack %.3f ns" $check $scene \
        [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side]]
}
set hold_misses [expr {[sta::worst_slack -scene fast -min] < $eco_hold_margin ||
    [sta::worst_slack -scene slow -min] < $eco_hold_margin}]
# The parasitics are read at sign-off's corner RC (corner_rc.tcl), on which the
# flow's slack equalled sign-off's on the routed track of run S3 (-0.244 ns),
# so a small margin covers the rerouted nets.
set eco_setup_margin 0.10
# A level may keep the settings of this stage in a file of their own, so that
# changing them redoes this stage alone.
if {[file exists flow/$design/eco_settings.tcl]} {
    source flow/$design/eco_settings.tcl
}
set setup_misses [expr {[sta::worst_slack -scene slow -max] < $eco_setup_margin}]
# With eco_repair_design set, slew and capacitance are repaired on the
# extracted parasitics too.
set repair_drv [expr {[info exists eco_repair_design] && $eco_repair_design}]
if {!$hold_misses && !$setup_misses && !$repair_drv} {
    puts "ECO: nothing to repair"
    write_db $build_dir/7_eco.odb
    return
}

# Nets whose pins change are found by comparing each net's terminals
# before and after the repair.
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

# Buffering builds its trees from the global routes, which the routed
# database keeps only as guides, and the router restores them only when
# asked. They are restored after the incremental start, which places every
# pin on the grid afresh: restored before it, 2,572 nets of run C2 had a pin
# off their route, and left to the router, no route was there when buffering
# began (RSZ-0074).
if {![grt::have_routes]} {
    error "ECO: no global routes restored from the guides of $::env(STAGE_INPUT)"
}
if {$setup_misses} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_buffering \
        -sequence sizeup,swap
    # Sizing alone left a long wire unmended in run S3 (485 um from an
    # xor2_1), so buffering follows where a miss is left. A stop in buffering
    # leaves the sizing in place.
    if {[sta::worst_slack -scene slow -max] < $eco_setup_margin} {
        if {[catch {repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp \
                -skip_gate_cloning} message]} {
            puts "ECO: buffering stopped: $message"
        }
    }
}
if {$repair_drv} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    # repair_design judges a net on its own estimate and left an SRAM output
    # over its limit in run S12, so a driver still over its capacitance
    # limit on the extracted net gets a buffer beside it.
    with_output_to_variable report {report_check_types -max_capacitance -violators}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "output"} {
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell $eco_drv_buffer -net [get_nets -of_objects $pin] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_drv -net_name eco_drv
        puts "ECO: buffer after $name"
    }
}
if {$hold_misses} {
    set hold_setup_margin [expr {[info exists hold_delay_cells] ? $eco_setup_margin : 0.0}]
    repair_hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin -max_buffer_percent 2
}
detailed_placement -max_displacement {3000 200}

set after [net_terms]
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
puts "ECO: $touched nets rerouted"
global_route -end_incremental
set route_args [list -output_drc $report_dir/7_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break antenna rules again.
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas]} {
        break
    }
    puts "ECO antenna round $round"
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/7_eco_antennas.rpt
filler_placement [read_list build/tech/fill_cells.txt]
global_connect
check_placement -verbose
write_db $build_dir/7_eco.odb
