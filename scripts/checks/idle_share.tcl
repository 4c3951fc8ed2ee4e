#!/usr/bin/env tclsh
# Idle power as a share of full load, from the sessions of idle-power

set check idle_share
source scripts/checks/release_targets.tcl

set bound [numbers IDLE_SHARE_BOUND 1]
set idle_dir [setting IDLE_DIR]
foreach run {idle workload} {
    set path $idle_dir/power_$run.log
    if {![regexp -line "^POWER $run cells_mw (\\S+) " [read_file $path] -> power($run)]
        || ![string is double -strict $power($run)]} {
        stop "$path has no POWER line of the $run run"
    }
}
if {$power(workload) <= 0} {
    stop "full-load power is $power(workload) mW"
}

# rounded as idle-power prints it
set share [format %.2f [expr {100 * $power(idle) / $power(workload)}]]
judge idle_share $share % $bound $bound " = $power(idle) mW idle of $power(workload) mW at full load"

exit $failed
