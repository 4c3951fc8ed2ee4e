# Detailed routing, antenna repair on the routed wires, fill

source flow/scripts/open.tcl
set report_dir $build_dir/reports
file mkdir $report_dir
set_propagated_clock [all_clocks]

set route_args [list -output_drc $report_dir/7_route_drc.rpt -output_maze $build_dir/logs/maze.log \
    -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Antennas that the routed wires still break get diodes and a new route, up
# to three rounds.
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas]} {
        break
    }
    puts "antenna round $round"
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/7_route_antennas.rpt

# Plain fill cells; no decap, which breaks Metal1 spacing here.
filler_placement [read_list build/tech/fill_cells.txt]
global_connect
check_placement -verbose
report_design_area
write_db $build_dir/7_route.odb
