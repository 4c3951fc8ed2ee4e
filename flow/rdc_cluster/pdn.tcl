# rdc_cluster power grid

source flow/scripts/open.tcl

# Supply connections, SRAM pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Own areas
# Horizontal TopMetal2 alone never crosses a rail, so the north band, east
# column and west strip also get vertical TopMetal1 straps over Metal1 rails.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $strap_topmetal1 width] \
    -pitch [dict get $strap_topmetal1 pitch] -offset [dict get $strap_topmetal1 offset]
add_pdn_stripe -grid core -layer TopMetal2 -width [dict get $strap_topmetal2 width] \
    -pitch [dict get $strap_topmetal2 pitch] -offset [dict get $strap_topmetal2 offset] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Tracks
# The die-wide TopMetal2 straps cross every track and drop onto its TopMetal1
# pins through a macro grid that has connections only.
define_pdn_grid -name tracks -macro -cells $track_master -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid tracks -layers {TopMetal1 TopMetal2}

# Capture SRAMs, as in the track
define_pdn_grid -name sram -macro -cells $capture_ram_master -grid_over_boundary -voltage_domains CORE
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
