# Global routing, repair on global-route parasitics, antenna repair

source flow/scripts/open.tcl
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
unset_case_analysis [get_ports {scan_en test_mode}]

# Guard diodes at hardened blocks
# The abstract of a hardened block states no antenna areas, so the checker
# cannot see a long top-level wire on one of its inputs, nor the gates that
# one of its outputs drives. Each such pin and gate gets a diode beside it.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set guards 0
proc place_guard {net x y} {
    global block diode_master guards
    set diode [odb::dbInst_create $block $diode_master antenna_guard_$guards]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr guards
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $antenna_guard_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                place_guard $net $x $y
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load ne $iterm && [$load isInputSignal] &&
                    [[[$load getInst] getMaster] getType] eq "CORE"} {
                    set location [[$load getInst] getLocation]
                    place_guard $net [lindex $location 0] [lindex $location 1]
                }
            }
        }
    }
}
puts "$guards guard diodes at hardened blocks"
if {$guards} {
    detailed_placement -max_displacement {3000 200}
    global_connect
    estimate_parasitics -placement
}

global_route -congestion_iterations 50 -verbose {*}$global_route_options \
    -congestion_report_file $report_dir/6_grt_congestion.rpt
estimate_parasitics -global_routing
foreach {scene side check} {slow max setup fast min hold slow min hold} {
    puts [format "before repair, %s at %s: worst slack %.3f ns, total negative slack %.3f ns" $check $scene \
        [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side]]
}

# Repair on global-route parasitics, with the global-route margin
# Wire length is measured on the routes here, which run longer than the Steiner
# trees that placement buffered, so the routes have a limit of their own.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $routed_wire_length
repair_timing -setup -setup_margin $::setup_margin(grt) -skip_last_gasp
source flow/scripts/buffer_chains.tcl
remove_buffer_chains $::setup_margin(grt)
# Hold repair with delay cells keeps the stage's setup margin, since one
# delay cell can take more setup slack than a buffer.
set hold_setup_margin [expr {[info exists hold_delay_cells] ? $::setup_margin(grt) : 0.0}]
repair_hold -hold_margin $hold_margin -setup_margin $hold_setup_margin \
    -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement -max_displacement {3000 200}
global_route -end_incremental -congestion_report_file $report_dir/6_grt_congestion_repair.rpt

# Antennas, on the global routes
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
check_placement -verbose
global_connect
check_antennas -report_file $report_dir/6_grt_antennas.rpt

estimate_parasitics -global_routing
foreach {scene side check} {slow max setup fast min hold slow min hold} {
    puts [format "after repair, %s at %s: worst slack %.3f ns, total negative slack %.3f ns" $check $scene \
        [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side]]
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/6_grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/6_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_grt_drv.rpt
report_design_area
write_db $build_dir/6_grt.odb
