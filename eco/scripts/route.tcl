# Functional ECO, routing: only the nets that gained or lost a pin are routed again

source flow/scripts/open.tcl
set block [ord::get_db_block]
set report_dir $build_dir/reports
set_propagated_clock [all_clocks]

# The incremental router reroutes a net only where its pins differ from what
# it saw at its start. The netlist stage has already joined the new cells, so
# the router took their nets as unchanged: new nets stayed unrouted, and
# clock leaves that gained an added register kept routes that missed it. The
# new cells' pins are therefore taken off before the start and joined again
# after it, and every touched net loses its old wire.
set new_cells [dict create]
foreach name [read_list $report_dir/eco_new_cells.txt] {
    dict set new_cells $name 1
}
set joins {}
set rerouted 0
foreach name [read_list $report_dir/eco_nets.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
        if {[dict exists $new_cells [[$iterm getInst] getName]]} {
            lappend joins $iterm $name
            $iterm disconnect
        }
    }
    incr rerouted
}
global_route -start_incremental
foreach {iterm name} $joins {
    $iterm connect [$block findNet $name]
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
