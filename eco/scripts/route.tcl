# Functional ECO, routing: only the nets that gained or lost a pin are routed again

source flow/scripts/open.tcl
set block [ord::get_db_block]
set report_dir $build_dir/reports
set_propagated_clock [all_clocks]

# The incremental router takes only nets that change after its start, and
# neither joining a net's pins again nor removing its wire marks every net:
# the new nets, which have no guide yet, and the clock leaves that gained an
# added register kept their old guides in the first runs and were left open.
# Each touched net is therefore made again after the start, with its type,
# its non-default rule and its pins.
global_route -start_incremental
set rerouted 0
foreach name [read_list $report_dir/eco_nets.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO route: no net $name"
    }
    if {[llength [$net getBTerms]]} {
        error "ECO route: touched net $name reaches a port"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterms [$net getITerms]
    set type [$net getSigType]
    set rule [$net getNonDefaultRule]
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    if {$rule ne "NULL"} {
        $net setNonDefaultRule $rule
    }
    foreach iterm $iterms {
        $iterm connect $net
    }
    incr rerouted
}
puts "ECO route: $rerouted nets routed again"
global_route -end_incremental
foreach name [read_list $report_dir/eco_nets.txt] {
    if {![llength [[$block findNet $name] getGuides]]} {
        error "ECO route: net $name got no route guide"
    }
}

set route_args [list -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break antenna rules again.
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas]} {
        break
    }
    puts "ECO antenna round $round"
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/eco_route_antennas.rpt

filler_placement [read_list build/tech/fill_cells.txt]
global_connect
check_placement -verbose
write_db $build_dir/eco_3_route.odb
