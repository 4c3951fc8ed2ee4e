# rdc_track settings of release 1.4 by stage

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set delay_ram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set snapshot_ram_master RM_IHPSG13_1P_256x64_c2_bm_bist

# timing views by corner
set liberty(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${delay_ram_master}_slow_1p08V_125C.lib \
    $sram_dir/lib/${snapshot_ram_master}_slow_1p08V_125C.lib]
set liberty(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${delay_ram_master}_typ_1p20V_25C.lib \
    $sram_dir/lib/${snapshot_ram_master}_typ_1p20V_25C.lib]
set liberty(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${delay_ram_master}_fast_1p32V_m55C.lib \
    $sram_dir/lib/${snapshot_ram_master}_fast_1p32V_m55C.lib]

# floorplan
set core_utilization 0.52
# Release 1.3's outline (1272.00 x 839.16 um), on which the chip's floorplan
# places the clusters. Synthesis of the patched sources gives more cells, so
# the start utilization rises a little above 52%.
set core_height_held 824.04
# die edge to core, on the site grid
set core_margin_x 5.28
set core_margin_y 7.56
set sram_gap 10.08
set sram_keepout 40.0
set sram_orientation R0
set east_band 50.0

# pins
set west_pins {sample_in[*]}
set clock_pin clk
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# parasitic estimates on the project's own fit, from run S11 (release 1.4's first
# layout); run S11 was built on the fit of release 1.2's layout
# (rc_estimate_S10.tcl), whose placement wire values were the layers' mean
set rc_estimate flow/rdc_track/rc_estimate_S11.tcl

# routing
set signal_layers Metal2-Metal5
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set global_route_options {}

# power grid
set rail_width 0.44
set strap_topmetal1 {width 2.2 pitch 75.6 offset 13.6}
# Metal5 over the cells, VSS on the rows' first rail and VDD three rows up
set strap_metal5 {width 1.0 pitch_rows 6 apart_rows 3}
# rail to Metal5 stacks along each strap
set rail_stack {pitch 10.08 cuts 3 clearance 2.0}
set sram_strap_metal5 {width 2.0 pitch 15.0 offset 5.0}

# scan
set scan_port_first 0
set scan_max_length 500
# every synchronizer's first stage is named so; no chain ends on one
set scan_sync_first_stage {*.stage1$*}
set scan_chains 8

# placement
set place_density 0.62

# clock tree
set cts_root_buffer sg13g2_buf_16
set cts_buffer_distance 100
set cts_cluster_diameter 60

# electrical repair, with room for the extracted wires
# and a buffer at least every 300 um of wire
set max_wire_length 300
set routed_wire_length 300
set slew_margin 10
set cap_margin 10

# hold repair, at every corner, on top of the constraints' 0.05 ns uncertainty
# with the kit's delay cells, which the set-up allows in hold repair only:
# one delay cell gives about as much delay as four buffers
set hold_delay_cells 1
set hold_margin 0.08
# routed-database ECO, hold margin on extracted parasitics
set eco_hold_margin 0.03
set hold_buffer_percent 20

# timing views
# Slew of the top's clock at the track's clk pin, by corner, as the top's
# planned distribution delivers it to every track (doc/spec_floorplan.rst);
# make track-clock-slew holds each built track pin to it.
set view_clock_transition [dict create clk [dict create slow 0.12 typ 0.09 fast 0.07]]

# antenna repair
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30
set antenna_guard_masters {}
