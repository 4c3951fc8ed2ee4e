# Flat timing of rdc_cluster with its tracks, one mode and corner a session

source scripts/checks/flat_session.tcl
set report_dir build/checks_timing/flat
set crossing_count 10
set failures 0

if {[llength $missing]} {
    puts "drivers without parasitics: [lrange $missing 0 19]"
}

# Checks by corner
# Setup is judged at the slow corner only, hold at both.
set checks {}
if {$corner eq "slow"} {
    lappend checks setup max
}
lappend checks hold min

# Pins on the tracks' edges, clock pins aside, serve as through points for
# the paths that cross from one level to another.
set edge_pins {}
foreach instance $instances {
    foreach pin [get_pins $instance/*] {
        if {[get_full_name $pin] ne "$instance/clk"} {
            lappend edge_pins $pin
        }
    }
}

# Slack figures from sta::worst_slack are in ns, those of path ends in seconds.
set rows {}
foreach {check side} $checks {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    set ends [find_timing_paths -through $edge_pins -path_delay $side \
        -group_path_count $crossing_count -endpoint_path_count 1 -sort_by_slack]
    set crossing {}
    foreach end $ends {
        set start [[[$end path] start_path] pin]
        set from [get_full_name $start]
        set to [get_full_name [$end pin]]
        lappend crossing [list [$end slack] $from $to "[level_of $from] -> [level_of $to]"]
    }
    set crossing [lsort -real -index 0 $crossing]
    report_checks -through $edge_pins -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
        -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
        > $report_dir/${mode}_${corner}_${check}_crossing.rpt
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
        > $report_dir/${mode}_${corner}_${check}.rpt

    set verdict PASS
    if {![llength $crossing]} {
        set verdict FAIL
        set crossing_text "no path crosses a track's edge"
    } else {
        lassign [lindex $crossing 0] crossing_worst from to levels
        set crossing_text [format "crossing wns %.3f ns (%s, %s to %s)" [expr {$crossing_worst * 1e9}] $levels $from $to]
    }
    if {$worst < 0.0 || [llength $missing]} {
        set verdict FAIL
    }
    lappend rows [list $check $worst $total $crossing $verdict $crossing_text]
}

# Table
puts ""
puts [format "%-6s %-5s %-6s %10s %10s %14s %-4s" mode corner check "wns (ns)" "tns (ns)" "crossing (ns)" ""]
foreach row $rows {
    lassign $row check worst total crossing verdict
    set crossing_worst [expr {[llength $crossing] ? [format %.3f [expr {[lindex $crossing 0 0] * 1e9}]] : "none"}]
    puts [format "%-6s %-5s %-6s %10.3f %10.3f %14s %-4s" $mode $corner $check \
        $worst $total $crossing_worst $verdict]
}
foreach row $rows {
    lassign $row check worst total crossing
    puts "\nworst crossing paths, $check:"
    foreach path [lrange $crossing 0 [expr {$crossing_count - 1}]] {
        lassign $path slack from to levels
        puts [format "  %8.3f  %-22s %s -> %s" [expr {$slack * 1e9}] $levels $from $to]
    }
}
puts ""

foreach row $rows {
    lassign $row check worst total crossing verdict crossing_text
    if {$verdict ne "PASS"} {
        incr failures
    }
    set annotation [expr {[llength $missing] ? ", [llength $missing] drivers without parasitics" : ""}]
    puts [format "flat_timing %s %s %s: %s wns %.3f ns tns %.3f ns, %s%s" $mode $corner $check $verdict \
        $worst $total $crossing_text $annotation]
}
exit [expr {$failures > 0}]
