#!/usr/bin/env tclsh
# Stage setup margins against the measured slack drift to extracted sign-off

set margin_dir build/checks_timing/margin
set margins_file build/tech/margins.tcl
if {[info exists ::env(MARGINS)]} {
    set margins_file $::env(MARGINS)
}
set stages {place cts grt}
set endpoint_count 100

proc fail_run {message} {
    puts "margin_table: FAIL $message"
    exit 1
}

# Margins, read in a safe interpreter
if {![file exists $margins_file]} {
    fail_run "$margins_file is missing"
}
set reader [interp create -safe]
set channel [open $margins_file r]
if {[catch {$reader eval [read $channel]} message]} {
    fail_run "$margins_file: $message"
}
close $channel
foreach stage $stages {
    if {[catch {$reader eval [list set ::setup_margin($stage)]} value] || ![string is double -strict $value]} {
        fail_run "$margins_file sets no setup margin for $stage"
    }
    set margin($stage) $value
}

# Endpoint slacks, the worst of each endpoint
proc read_slacks {stage} {
    global margin_dir
    set path $margin_dir/$stage.slacks
    if {![file exists $path]} {
        fail_run "$path is missing"
    }
    set channel [open $path r]
    set source ""
    set worst ""
    set slacks {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^# \S+ (.*)$} $line -> source]} {
            continue
        }
        if {[regexp {^wns (\S+)$} $line -> worst]} {
            continue
        }
        if {$line eq ""} {
            continue
        }
        if {![regexp {^(\S+) (\S+)$} $line -> pin slack] || ![string is double -strict $slack]} {
            fail_run "$path: unread line '$line'"
        }
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
            dict set slacks $pin $slack
        }
    }
    close $channel
    if {$worst eq "" || ![dict size $slacks]} {
        fail_run "$path holds no slack"
    }
    return [list [string trim $source] $worst $slacks]
}

lassign [read_slacks final] final_source final_worst final_slacks
set ranked [lsort -real -stride 2 -index 1 $final_slacks]
set worst_endpoints [lrange $ranked 0 [expr {2 * $endpoint_count - 1}]]

# Drift of each stage
# Drift is the stage's slack less the sign-off slack, so a positive drift is
# the optimism that the stage's margin must cover. It is judged on the worst
# slack and on the 90th percentile of the sign-off's worst endpoints; the
# largest endpoint drift is shown too, since later repair rebuilds a few of
# those paths.
set rows {}
set failures 0
foreach stage $stages {
    lassign [read_slacks $stage] source worst slacks
    set drifts {}
    set missing 0
    foreach {pin slack} $worst_endpoints {
        if {[dict exists $slacks $pin]} {
            lappend drifts [expr {[dict get $slacks $pin] - $slack}]
        } else {
            incr missing
        }
    }
    if {![llength $drifts]} {
        fail_run "none of the sign-off's worst endpoints is timed at $stage"
    }
    set drifts [lsort -real $drifts]
    set high [lindex $drifts end]
    set p90 [lindex $drifts [expr {int(ceil(0.9 * [llength $drifts])) - 1}]]
    set worst_drift [expr {$worst - $final_worst}]
    set drift [expr {max($worst_drift, $p90)}]
    set proposed [expr {max(0.0, ceil($drift * 20.0 - 1e-9) / 20.0)}]
    set verdict [expr {$margin($stage) >= $drift ? "PASS" : "FAIL"}]
    if {$verdict ne "PASS"} {
        incr failures
    }
    lappend rows [list $stage $source $margin($stage) $worst $worst_drift $p90 $high $missing $drift $proposed $verdict]
}

# Table for the run record
set lines {}
lappend lines ".. list-table:: Setup margin by stage against drift to extracted sign-off ($final_source, slow corner, func)"
lappend lines "   :header-rows: 1"
lappend lines ""
set header {Stage Database "Margin (ns)" "WNS at stage (ns)" "WNS drift (ns)" "Endpoint drift p90 (ns)" \
    "Endpoint drift max (ns)" "Proposed margin (ns)" Covered}
lappend lines "   * - [lindex $header 0]"
foreach title [lrange $header 1 end] {
    lappend lines "     - $title"
}
foreach row $rows {
    lassign $row stage source value worst worst_drift p90 high missing drift proposed verdict
    lappend lines "   * - $stage"
    lappend lines "     - ``[file tail [lindex $source 0]]``"
    foreach figure [list $value $worst $worst_drift $p90 $high $proposed] {
        lappend lines [format "     - %.3f" $figure]
    }
    lappend lines "     - [expr {$verdict eq "PASS" ? "yes" : "no"}]"
}
lappend lines "   * - sign-off"
lappend lines "     - ``[file tail [lindex $final_source 0]]``"
lappend lines "     - "
lappend lines [format "     - %.3f" $final_worst]
foreach column {1 2 3 4 5} {
    lappend lines "     - "
}
set table [join $lines "\n"]

set channel [open $margin_dir/margin_table.rst w]
puts $channel $table
close $channel
set channel [open $margin_dir/stage_drift.txt w]
foreach row $rows {
    puts $channel [format "%s %.2f" [lindex $row 0] [lindex $row 9]]
}
close $channel

puts $table
puts ""
puts "proposed flow/stage_drift.txt ($margin_dir/stage_drift.txt):"
foreach row $rows {
    puts [format "  %s %.2f" [lindex $row 0] [lindex $row 9]]
}
puts ""
foreach row $rows {
    lassign $row stage source value worst worst_drift p90 high missing drift proposed verdict
    puts [format "margin_table %s: %s margin %.3f ns, drift %.3f ns (wns %+.3f, endpoint p90 %+.3f, max %+.3f, %d of %d endpoints not timed at the stage) from %s to %s (%s)" \
        $stage $verdict $value $drift $worst_drift $p90 $high $missing $endpoint_count \
        [file tail [lindex $source 0]] [file tail [lindex $final_source 0]] [file tail $margins_file]]
}
exit [expr {$failures > 0}]
