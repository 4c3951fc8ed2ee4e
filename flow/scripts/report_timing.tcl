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
foreach {scene side check} {slow max setup fast min hold slow min hold} {
    puts [format "%s at %s: worst slack %.3f ns, total negative slack %.3f ns" $check $scene \
        [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side]]
}
report_design_area

# Congestion from a trial global route, which is not kept
file delete -force $report_dir/4_place_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $report_dir/4_place_congestion.rpt
