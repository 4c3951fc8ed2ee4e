# rdc_track power grid

source flow/scripts/open.tcl

# Supply connections
# The SRAM pins VDD!, VDDARRAY! and VSS! match no stock pattern. The array
# supply joins VDD, since the track has a single supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails reach the vertical TopMetal1 straps, which also carry the block
# pins, through stacked vias. Metal5 straps over the cells would sit on those
# stacks and cut every rail of the other net, so Metal5 is kept to the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $strap_topmetal1 width] \
    -pitch [dict get $strap_topmetal1 pitch] -offset [dict get $strap_topmetal1 offset] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Denser Metal5 straps cross the macros' upright Metal4 supply pins in both
# the periphery (VDD!) and the array (VDDARRAY!) sections.
define_pdn_grid -name sram -macro -cells [list $delay_ram_master $snapshot_ram_master] \
    -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width [dict get $sram_strap_metal5 width] \
    -pitch [dict get $sram_strap_metal5 pitch] -offset [dict get $sram_strap_metal5 offset]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Supply check, with the cells still unplaced
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $build_dir/3_pdn.odb
