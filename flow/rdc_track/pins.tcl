# rdc_track pins, placed at the floorplan and again after the first placement

set block [ord::get_db_block]
set block_dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($block_dbu)}]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $block_dbu}]

# Pin span
# Pins stay south of the SRAM strip and its keep-out, where the datapath is.
set pin_bottom [expr {[[$block getCoreArea] yMin] / double($block_dbu)}]
set pin_top [expr {[$die yMax] / double($block_dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin_top [expr {min($pin_top, [[$inst getBBox] yMin] / double($block_dbu) - $sram_keepout)}]
    }
}

# Pins by edge
# Samples enter on the west edge and every other pin on the east edge, with
# clk at the middle of the east edge, where the top's clock spine arrives.
set west_ports {}
foreach port [get_ports $west_pins] {
    lappend west_ports [get_full_name $port]
}
set east_ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ne $clock_pin && $name ni $west_ports} {
        lappend east_ports $name
    }
}
place_pin -pin_name $clock_pin -layer $pin_layer_horizontal -pin_size {0.3 0.6} \
    -location [list $die_right $die_middle] -force_to_die_boundary
set_io_pin_constraint -pin_names $west_ports -region left:$pin_bottom-$pin_top
set_io_pin_constraint -pin_names $east_ports -region right:$pin_bottom-$pin_top
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -exclude top:* -exclude bottom:* -min_distance 2 \
    -exclude right:[expr {$die_middle - 5}]-[expr {$die_middle + 5}]
