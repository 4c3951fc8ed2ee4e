# Placed timing: setup at the slow corner, hold at the fast one, and congestion

source flow/scripts/open.tcl
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement

# setup and hold
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/4_place_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 500 -format end -digits 3 \
    > $report_dir/4_place_setup_end.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_place_drv.rpt
puts "setup (slow)"
report_worst_slack -max
report_tns -max
puts "hold (fast)"
report_worst_slack -min
report_tns -min
report_design_area

# Congestion from a trial global route, which is not kept
global_route -allow_congestion -verbose -congestion_report_file $report_dir/4_place_congestion.rpt
