# rdc_track constraints, scan shift

source /opt/signoff/sdc.tcl

# core clock at the shift rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode holds scan_en and test_mode at 1, which opens every clock gate and
# keeps the asynchronous resets inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# electrical environment
# The timing views are written without input drivers, because
# write_timing_model would count the driver into every arc of the view.
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Track interface
# The top's share is a quarter of the shift cycle, as in the cluster's own
# shift constraints.
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n track_enable xtrack_hold reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[*] sample_in[*]}]
set outputs [get_ports {det_bit det_valid det_erasure defect_flag[*] reg_rdata[*] reg_ack cap_data[*] cap_valid scan_out[*]}]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
