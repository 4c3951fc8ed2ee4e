# rdc_cluster constraints, functional mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.225 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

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

# Crossings between clk and pclk
# The two clocks are asynchronous. Only the APB bridge handshake and the reset
# synchronizers cross, so each direction is bounded by one clk period of data
# path delay and has no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# Both resets are asserted asynchronously and released through synchronizers,
# so their inputs are bounded by one clk period and have no hold check.
set_max_delay 7.5 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Samples, west edge
set core_outside [at_mean_arrival clk]
# Flat timing counts these budgets from the mean arrival over the tracks'
# registers too, which lies later than this level's own. The flow's sessions
# set ::flow_port_shift to that offset (flow/scripts/port_shift.tcl) and
# tighten input setup and output hold by it, so that the layout meets both.
# Sign-off reads this file without it.
set port_shift 0.0
if {[info exists ::flow_port_shift]} {
    set port_shift $::flow_port_shift
}
set_input_delay {*}$core_outside -max [expr {3.4 + $port_shift}] [get_ports {afe_sample_*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {afe_sample_*}]

# Byte streams, east edge
set_output_delay {*}$core_outside -max 3.0 [get_ports {out_*}]
set_output_delay {*}$core_outside -min [expr {0.0 - $port_shift}] [get_ports {out_*}]

# Defect flags, north and south edges
set_input_delay {*}$core_outside -max [expr {4.1 + $port_shift}] [get_ports {nbr_*_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {nbr_*_in[*]}]
set_output_delay {*}$core_outside -max 4.1 [get_ports {nbr_*_out[*]}]
set_output_delay {*}$core_outside -min [expr {0.0 - $port_shift}] [get_ports {nbr_*_out[*]}]

# Scan ports carry no data in this mode. A 1 ns budget keeps the chain ends
# timed while leaving the cycle to the wire from the north edge to each track.
set_input_delay {*}$core_outside -max [expr {1.0 + $port_shift}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min [expr {0.0 - $port_shift}] [get_ports {scan_out[*]}]

# APB, north edge
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 8.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 8.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
