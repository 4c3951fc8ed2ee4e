# rdc_cluster settings of release 1.4 by stage

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set track_views build/rdc_track/views
set capture_ram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set track_master rdc_track
# Flat timing counts the port budgets over the tracks' registers too
# (flow/scripts/port_shift.tcl): block master -> {view folder, clock pin}.
set flat_port_blocks [dict create $track_master [list $track_views clk]]
set flat_port_clock clk

# timing views by corner
set liberty(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${capture_ram_master}_slow_1p08V_125C.lib $track_views/rdc_track_slow.lib]
set liberty(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${capture_ram_master}_fast_1p32V_m55C.lib $track_views/rdc_track_fast.lib]
set liberty(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${capture_ram_master}_typ_1p20V_25C.lib $track_views/rdc_track_typ.lib]

# floorplan
set west_strip 30.24
set east_column 200.16
set track_channel 20.16
set north_band_margin 10.08
set sram_keepout 40.0
set core_margin_x 5.28
set core_margin_y 7.56

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# parasitic estimates on the project's own fit, from run C10 (release 1.4's first
# layout); run C10 was built on the fit of release 1.2's layout
# (rc_estimate_C9.tcl), whose placement wire values were the layers' mean
set rc_estimate flow/rdc_cluster/rc_estimate_C10.tcl

# routing
set signal_layers Metal2-TopMetal1
# trunk on horizontal Metal5 in the channel, spine on vertical TopMetal1 in
# the east column, the top's own tree on Metal4 and above
set clock_layers Metal4-TopMetal1
# The top's vertical wires crowd along the tracks' east edges. With 0.65 of
# Metal2 held back, the router took the register bus up to 150 um east and
# back (run C7), and global route's repair then buffered 1,110 such wires again.
set layer_adjustment {Metal2 0.35 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
# long nets go to the layers of least resistance, TopMetal1 among them
set global_route_options {-resistance_aware}

# power grid
set rail_width 0.44
set strap_topmetal1 {width 2.2 pitch 75.6 offset 13.6}
set strap_topmetal2 {width 4.0 pitch 60.0 offset 20.0}
set sram_strap_metal5 {width 2.0 pitch 15.0 offset 5.0}

# scan
set scan_port_first 32
set scan_max_length 500
# every synchronizer's first stage is named so; no chain ends on one
set scan_sync_first_stage {*.stage1$*}
# the APB clock has the last chain; the shift SDC times its ports on pclk
set scan_port_clocks {35 pclk}
set scan_chains 4
set scan_out_gated 1

# placement
set place_density 0.55

# clock tree
set cts_root_buffer sg13g2_buf_16
set spine_buffer sg13g2_buf_16
# One tap beside each track's clk pin, whose 0.12 pF at slow (the track's own
# wire to its first buffer) it drives at about the views' planned slew.
set track_tap_buffer sg13g2_buf_8
# top's registers against the tracks' registers, at the slow corner, and the
# capture SRAMs no earlier than this before the top's registers, since a later
# SRAM clock costs hold buffers on its inputs
set spine_balance_tolerance 0.05
set sram_early_tolerance 0.25
set spine_balance_max_buffers 40
# The top's sinks span 3.8 mm. At 100 um between buffers the tree builder
# strung up to six repeaters on one H-tree segment and the top's registers
# arrived 4.4 ns after their root. A buf_16 drives 400 um of the estimate's
# clock wire (0.06 pF, under 0.01 ns of wire delay) at about 0.05 ns of slew.
set cts_buffer_distance 400
set cts_cluster_diameter 60

# electrical repair, with room for the extracted wires
# and a buffer at least every 300 um of wire
set max_wire_length 300
# Routes, on which global route measures the length, run up to 1.25 times
# their Steiner length (90th percentile at the top of run C7).
set routed_wire_length 390
set slew_margin 10
# In the trial with the new routing, a nor2_1 drove 0.17 pF at 2.15 ns of slew
# into the capture engine's stamp, and its delay grew by 0.38 ns from the
# global-route estimate to extraction.
set max_transition 0.5
set cap_margin 10

# hold repair, at every corner, on top of the constraints' 0.05 ns uncertainty
# with the kit's delay cells, which the set-up allows in hold repair only:
# one delay cell gives about as much delay as four buffers
set hold_delay_cells 1
set hold_margin 0.08
# routed-database ECO, hold margin on extracted parasitics
# 0.03 left -0.046 ns at the capture SRAMs once the touched nets were
# rerouted (run C1b, the top on the track of run S3)
set eco_hold_margin 0.10
set hold_buffer_percent 60

# antenna repair
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30
set antenna_guard_masters [list $track_master]
