# rdc_track floorplan: core from the scan netlist, SRAM strip, pins

source flow/scripts/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist clean-up
eliminate_dead_logic
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers

# Scan replacement comes before the grid, because scan_replace crashes on a
# database that already has one, and before sizing, since the planned
# utilization counts the scan flops.
set_dft_config -max_length $scan_max_length -max_chains $scan_chains -clock_mixing no_mix
scan_replace

# cell area and SRAMs
set cell_area 0.0
set rams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set rams [$master getName] $inst
    } else {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set delay_ram [dict get $rams $delay_ram_master]
set snapshot_ram [dict get $rams $snapshot_ram_master]
proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size $delay_ram] delay_width delay_height
lassign [master_size $snapshot_ram] snapshot_width snapshot_height
set sram_height [expr {max($delay_height, $snapshot_height)}]

# Core outline
# The strip sets the width. The height gives the planned utilization over the
# rows that are left once the strip and its south keep-out are cut away.
set site_width 0.48
set row_height 3.78
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
set strip_width [expr {$delay_width + $sram_gap + $snapshot_width}]
set core_width [snap_up [expr {$strip_width + $east_band}] $site_width]
set blocked_area [expr {($strip_width + $sram_gap / 2) * ($sram_height + $sram_keepout)}]
set core_height [snap_up [expr {($cell_area / $core_utilization + $blocked_area) / $core_width}] $row_height]
# A release that keeps an earlier outline holds its core height, and the
# start utilization follows from the netlist.
if {[info exists core_height_held]} {
    set core_height $core_height_held
    puts [format "core height held at %.2f um, start utilization %.1f%%" $core_height \
        [expr {100.0 * $cell_area / ($core_width * $core_height - $blocked_area)}]]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "cell area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM strip
# Both macros sit flush with the north and west core edges, delay SRAM first.
# In R0 their pins lie on the south edge, facing the datapath.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set strip_bottom [expr {floor(($core_top - $sram_height) * 200) / 200.0}]
place_macro -macro_name [$delay_ram getName] -orientation $sram_orientation \
    -location [list $core_left $strip_bottom]
place_macro -macro_name [$snapshot_ram getName] -orientation $sram_orientation \
    -location [list [expr {$core_left + $delay_width + $sram_gap}] $strip_bottom]

# Keep-out
# Cutting the rows leaves no cell under the strip, in the gap or in the 40 um
# band south of the pins, so the pin escape has the band to itself.
cut_rows -halo_width_x [expr {$sram_gap / 2}] -halo_width_y $sram_keepout

# The global placer and the repair buffers ignore rows, so the same area also
# gets a hard placement blockage.
set strip_right [expr {[[$snapshot_ram getBBox] xMax] / double($dbu) + $sram_gap / 2}]
create_blockage -region [list $core_left [expr {$strip_bottom - $sram_keepout}] $strip_right $core_top]

source flow/rdc_track/pins.tcl

write_db $build_dir/2_floorplan.odb
