# rdc_cluster pins, placed at the floorplan and again after the first placement

set block [ord::get_db_block]
set block_dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return $names
}

# Track spans by query, north to south
set track_span {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $track_master} {
        set box [$inst getBBox]
        dict set track_span [string index [$inst getName] end] \
            [list [expr {[$box yMin] / double($block_dbu)}] [expr {[$box yMax] / double($block_dbu)}]]
    }
}

# Samples and byte streams opposite their track
for {set index 0} {$index < 4} {incr index} {
    lassign [dict get $track_span $index] span_bottom span_top
    set_io_pin_constraint -pin_names [port_names afe_sample_${index}*] -region left:$span_bottom-$span_top
    set_io_pin_constraint -pin_names [port_names "out_data_${index}* out_valid_${index} out_erasure_${index}"] \
        -region right:$span_bottom-$span_top
}

# Core clock and reset on the west edge, at the channel between tracks 1 and 2
set channel_middle [expr {([lindex [dict get $track_span 1] 0] + [lindex [dict get $track_span 2] 1]) / 2}]
set die_left [expr {[$die xMin] / double($block_dbu)}]
place_pin -pin_name clk -layer $pin_layer_horizontal -pin_size {0.3 0.6} \
    -location [list $die_left $channel_middle] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_horizontal -pin_size {0.3 0.6} \
    -location [list $die_left [expr {$channel_middle + 4.2}]] -force_to_die_boundary

# APB, test and the northern flags on the north edge, the southern flags south
set_io_pin_constraint -pin_names [port_names "pclk presetn apb_* nbr_north_* scan_en test_mode scan_in* scan_out*"] \
    -region top:*
set_io_pin_constraint -pin_names [port_names nbr_south_*] -region bottom:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 \
    -exclude left:[expr {$channel_middle - 10}]-[expr {$channel_middle + 14}]
