# rdc_cluster constraints, scan shift

source /opt/signoff/sdc.tcl

# core clock at the shift rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock at the shift rate
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.225 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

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

# Crossings between clk and pclk
# The clocks stay asynchronous in shift and no chain crosses between them, so
# each direction is bounded by a quarter of the shift cycle, without hold.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# test_mode holds the resets inactive, but their inputs stay bounded.
set_max_delay 10.0 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Ports
# Every port gets a quarter of the shift cycle on its own clock.
set core_outside [at_mean_arrival clk]
# Scan pairs 0 to 34 shift on clk; pair 35 carries the APB clock's chain and
# is timed on pclk below (the flow checks each chain's clock at stitching).
set clk_scan_in {}
set clk_scan_out {}
for {set pair 0} {$pair < 35} {incr pair} {
    lappend clk_scan_in "scan_in\[$pair\]"
    lappend clk_scan_out "scan_out\[$pair\]"
}
set core_inputs [get_ports [concat {afe_sample_* nbr_*_in[*]} $clk_scan_in]]
set core_outputs [get_ports [concat {out_* nbr_*_out[*]} $clk_scan_out]]
# As in the functional mode, the flow's sessions tighten input setup and output
# hold by the flat reference's offset (flow/scripts/port_shift.tcl); sign-off
# reads this file without it.
set port_shift 0.0
if {[info exists ::flow_port_shift]} {
    set port_shift $::flow_port_shift
}
set_input_delay {*}$core_outside -max [expr {10.0 + $port_shift}] $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min [expr {0.0 - $port_shift}] $core_outputs
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 10.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 10.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 10.0 [get_ports {scan_in[35]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[35]}]
set_output_delay {*}$apb_outside -max 10.0 [get_ports {scan_out[35]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[35]}]
