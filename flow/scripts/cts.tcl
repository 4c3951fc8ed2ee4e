# Clock trees, then setup and hold repair on propagated clocks

source flow/scripts/open.tcl
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Test controls left free, as in placement, so that the shift paths get hold
# repair as well as the functional ones.
unset_case_analysis [get_ports {scan_en test_mode}]

# Tree
# IHP's Liberty allows a fanout of 8, which binds the tree too: leaf clusters
# of 8 at most, and buffers at most 100 um apart from the root. Macro clock
# pins (SRAMs, and at the top the tracks, whose views carry their own tree's
# insertion delay) are balanced with that delay counted. Below each clock gate
# the tree builder makes a tree of its own; balance_levels keeps the gated
# and always-on branches at the same number of levels.
repair_clock_inverters
if {[file exists flow/$design/clock_trunk.tcl]} {
    source flow/$design/clock_trunk.tcl
}
set tree_buffers [read_list build/tech/cts_buffers.txt]
clock_tree_synthesis -buf_list $tree_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -balance_levels -repair_clock_nets
set ::clock_tree_built 1
source flow/scripts/clock_repair.tcl
split_clock_fanout 8

set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {3000 200}
estimate_parasitics -placement
read_flow_sdc flow/sdc/${design}_${mode}.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
report_clock_skew -setup -scenes slow > $report_dir/5_cts_skew.rpt
report_clock_skew -hold -scenes fast >> $report_dir/5_cts_skew.rpt
foreach {scene side check} {slow max setup fast min hold slow min hold} {
    puts [format "before repair, %s at %s: worst slack %.3f ns, total negative slack %.3f ns" $check $scene \
        [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side]]
}

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -digits 3 > $report_dir/5_cts_setup_before_repair.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -digits 3 > $report_dir/5_cts_hold_before_repair.rpt

# Repair with the tree's margin, setup first, then hold at every corner.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $::setup_margin(cts) -skip_last_gasp
source flow/scripts/buffer_chains.tcl
remove_buffer_chains $::setup_margin(cts)
# Hold repair with delay cells keeps the stage's setup margin, since one
# delay cell can take more setup slack than a buffer.
set hold_setup_margin [expr {[info exists hold_delay_cells] ? $::setup_margin(cts) : 0.0}]
repair_hold -hold_margin $hold_margin -setup_margin $hold_setup_margin \
    -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement {3000 200}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
foreach {scene side check} {slow max setup fast min hold slow min hold} {
    puts [format "after repair, %s at %s: worst slack %.3f ns, total negative slack %.3f ns" $check $scene \
        [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side]]
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/5_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/5_cts_hold.rpt
report_design_area
write_db $build_dir/5_cts.odb
