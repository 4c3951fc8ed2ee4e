# Session set-up shared by every stage: views, database, constraints, parasitics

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

set corners {slow fast}
if {[info exists ::env(VIEW_CORNER)]} {
    set corners [list $::env(VIEW_CORNER)]
    set ::writing_views 1
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $liberty($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/$::env(STAGE_INPUT)
set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
source flow/scripts/corner_rc.tcl
apply_corner_rc $corners

# Port budgets count from the registers' mean clock arrival, which the SDC
# measures as it is read. Once the tree is built, the SDC is read again on
# placement parasitics, so that the budgets count from the real arrival.
set pre_tree_stages {1_synth.odb 2_floorplan.odb 3_pdn.odb 4_1_global.odb 4_place.odb}
read_sdc flow/sdc/${design}_${mode}.sdc
if {$::env(STAGE_INPUT) ni $pre_tree_stages} {
    set ::clock_tree_built 1
    estimate_parasitics -placement
    read_flow_sdc flow/sdc/${design}_${mode}.sdc
}

# A level may repair to a tighter slew than the Liberty's 2.5 ns, because a
# weak driver on a long net turns each estimate's error into delay.
if {[info exists max_transition]} {
    set_max_transition $max_transition [current_design]
}

set_dont_use [read_list build/tech/dont_use_repair.txt]
source flow/scripts/hold_repair.tcl
# The netlist from synthesis has no tracks yet.
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    if {[info exists clock_layers]} {
        set_routing_layers -signal $signal_layers -clock $clock_layers
    } else {
        set_routing_layers -signal $signal_layers
    }
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
