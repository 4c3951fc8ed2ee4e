# rdc_track constraints, functional mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode holds scan shift and test mode off, so the scan muxes and the
# reset bypass are timed in their functional state.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Track interface, all of it flop to flop with the top
# Every data port is a flop beside its pin. The top's share of a clk cycle is
# 2.5 ns: up to 120 um of wire across the channel and the east column to its
# interface register (0.3 ns buffered), that register's clock-to-output or
# setup with its scan mux (0.5 ns), and 1.7 ns for skew between the track's
# tree and the top's. The track keeps the other 4.4 ns for its own short paths.
set outside [at_mean_arrival clk]
set east_inputs [get_ports {rst_n track_enable xtrack_hold reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[*]}]
set east_outputs [get_ports {det_bit det_valid det_erasure defect_flag[*] reg_rdata[*] reg_ack cap_data[*] cap_valid scan_out[*]}]
set_input_delay {*}$outside -max 2.5 $east_inputs
set_input_delay {*}$outside -min 0.0 $east_inputs
set_output_delay {*}$outside -max 2.5 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# Samples come from the cluster's west pins, 30 um away, with the cluster's
# 3.4 ns input budget and 0.2 ns for the top's input wire and buffer.
set_input_delay {*}$outside -max 3.6 [get_ports {sample_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {sample_in[*]}]
