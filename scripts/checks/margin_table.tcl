#!/usr/bin/env tclsh
# Stage setup margins against the measured slack drift to extracted sign-off

set margin_dir build/checks_timing/margin
set margins_file build/tech/margins.tcl
if {[info exists ::env(MARGINS)]} {
    set margins_file $::env(MARGINS)
}
set table_file flow/stage_drift.txt
if {[info exists ::env(DRIFT_TABLE)]} {
    set table_file $::env(DRIFT_TABLE)
}
set out_dir $margin_dir
if {[info exists ::env(MARGIN_OUT)]} {
    set out_dir $::env(MARGIN_OUT)
}
set levels {rdc_track rdc_cluster}
set stages {place cts grt}
set endpoint_count 100

proc fail_run {message} {
    puts "margin_table: FAIL $message"
    exit 1
}

# Margins that the build used, read in a safe interpreter
if {![file exists $margins_file]} {
    fail_run "$margins_file is missing"
}
set reader [interp create -safe]
set channel [open $margins_file r]
if {[catch {$reader eval [read $channel]} message]} {
    fail_run "$margins_file: $message"
}
close $channel
foreach level $levels {
    foreach stage $stages {
        if {[catch {$reader eval [list set ::stage_margin($level,$stage)]} value] || ![string is double -strict $value]} {
            fail_run "$margins_file sets no setup margin for $stage of $level"
        }
        set margin($level,$stage) $value
    }
}

# Committed table: one drift row for each full run and level, and the margins
if {![file exists $table_file]} {
    fail_run "$table_file is missing"
}
set runs {}
set committed_margin {}
set channel [open $table_file r]
set number 0
foreach line [split [read $channel] "\n"] {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    if {[regexp {^drift\s+(\S+)\s+(\S+)\s+(rdc_track|rdc_cluster)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> \
            run commit level place cts grt]
        && [string is double -strict $place] && [string is double -strict $cts] && [string is double -strict $grt]} {
        lappend runs [list $run $commit $level [list $place $cts $grt]]
        continue
    }
    if {[regexp {^needed\s+(rdc_track|rdc_cluster)\s+(place|cts|grt)\s+(\S+)\s*$} $line -> level stage value] &&
            [string is double -strict $value]} {
        continue
    }
    if {[regexp {^margin\s+(rdc_track|rdc_cluster)\s+(place|cts|grt)\s+(\S+)\s*$} $line -> level stage value] &&
            [string is double -strict $value]} {
        dict set committed_margin $level,$stage $value
        continue
    }
    fail_run "$table_file line $number unread: '$line'"
}
close $channel

# Endpoint slacks, the worst of each endpoint
proc read_slacks {level stage} {
    global margin_dir
    set path $margin_dir/$level/$stage.slacks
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

# Drift of each stage
# Drift is the stage's slack less the sign-off slack, so a positive drift is
# the optimism that the stage's margin must cover. It is judged on the worst
# slack and on the 90th percentile of the sign-off's worst endpoints; the
# largest endpoint drift is shown too, since later repair rebuilds a few of
# those paths.
set rows {}
set measured {}
foreach level $levels {
    lassign [read_slacks $level final] final_source final_worst final_slacks
    dict set final_of $level [list $final_source $final_worst]
    set ranked [lsort -real -stride 2 -index 1 $final_slacks]
    set worst_endpoints [lrange $ranked 0 [expr {2 * $endpoint_count - 1}]]
    set figures {}
    foreach stage $stages {
        lassign [read_slacks $level $stage] source worst slacks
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
            fail_run "none of the sign-off's worst endpoints of $level is timed at $stage"
        }
        set drifts [lsort -real $drifts]
        set high [lindex $drifts end]
        set p90 [lindex $drifts [expr {int(ceil(0.9 * [llength $drifts])) - 1}]]
        set worst_drift [expr {$worst - $final_worst}]
        set drift [format %.3f [expr {max($worst_drift, $p90)}]]
        lappend figures $drift
        lappend rows [list $level $stage $source $margin($level,$stage) $worst $worst_drift $p90 $high $missing $drift]
    }
    dict set measured $level $figures
}

# This build's runs
# A level whose drift equals a committed row, each stage within
# same_run_ns, is that run again. The clock tree stage's final
# optimize_mirroring flips a few trunk buffers differently from run to run at
# the same thread count, which moves that stage's figure by about 0.001 ns;
# the next stage's legalization undoes the flips, so the routed database of a
# level repeats exactly. Any other drift is a new run, named by
# MARGIN_RUN_<level> ("S7 1a2b3c4"), and replaces a committed row of the same
# run and level.
set same_run_ns 0.002
proc same_drift {row_figures figures} {
    if {[llength $row_figures] != [llength $figures]} {
        return 0
    }
    foreach committed $row_figures measured $figures {
        if {abs($committed - $measured) > $::same_run_ns + 1e-9} {
            return 0
        }
    }
    return 1
}
set notes {}
foreach level $levels {
    set figures [dict get $measured $level]
    set found ""
    foreach entry $runs {
        lassign $entry run commit row_level row_figures
        if {$row_level eq $level && [same_drift $row_figures $figures]} {
            set found $run
        }
    }
    if {$found ne ""} {
        dict set this_run $level $found
        continue
    }
    set name "unrecorded -"
    if {[info exists ::env(MARGIN_RUN_$level)] && [llength $::env(MARGIN_RUN_$level)] == 2} {
        set name $::env(MARGIN_RUN_$level)
    } else {
        lappend notes "margin_table $level: note the drift of this build is no committed run's; name it with\
            [expr {$level eq "rdc_track" ? "TRACK_RUN" : "CLUSTER_RUN"}]=\"RUN COMMIT\" and commit $out_dir/stage_drift.txt"
    }
    lassign $name run commit
    dict set this_run $level $run
    set kept {}
    foreach entry $runs {
        if {[lindex $entry 0] ne $run || [lindex $entry 2] ne $level} {
            lappend kept $entry
        }
    }
    set runs [lappend kept [list $run $commit $level $figures]]
}

# Margins of the table, for each level. The margin lines are what the flow
# builds with, and stay as committed, because changing one rebuilds both
# levels. The needed lines give the worst drift of each stage over the
# level's runs, rounded up to the next 0.05 ns; a margin below its need fails.
foreach level $levels {
    set level_runs [lsearch -all -inline -index 2 $runs $level]
    foreach stage $stages index {0 1 2} {
        set worst [tcl::mathfunc::max {*}[lmap entry $level_runs {lindex $entry 3 $index}]]
        set needed [expr {max(0.0, ceil($worst * 20.0 - 1e-9) / 20.0)}]
        set value $needed
        if {[dict exists $committed_margin $level,$stage]} {
            set value [dict get $committed_margin $level,$stage]
        }
        dict set table_margin $level,$stage $value
        dict set table_needed $level,$stage $needed
        dict set stage_worst $level,$stage $worst
        dict set stage_runs $level [llength $level_runs]
    }
}

# Table as committed in flow/stage_drift.txt
set lines {}
lappend lines "# Setup margin of each stage, in ns, and the slack drift from each stage's"
lappend lines "# estimate to extracted sign-off that every full run measured at each level."
lappend lines "# Written by scripts/checks/margin_table.tcl (make margin-table) and committed"
lappend lines "# from build/checks_timing/margin/stage_drift.txt. scripts/tech_setup.tcl"
lappend lines "# reads the margin lines, which the script keeps as committed. A needed line"
lappend lines "# is the worst drift of its stage over every run of the level, rounded up to"
lappend lines "# 0.05 ns, and the check fails while a margin is below it."
lappend lines ""
lappend lines "# drift RUN COMMIT LEVEL PLACE CTS GRT"
foreach entry $runs {
    lassign $entry run commit level figures
    lappend lines [format "drift %s %s %s %s" $run $commit $level [join $figures " "]]
}
lappend lines ""
lappend lines "# margin LEVEL STAGE NS"
foreach level $levels {
    foreach stage $stages {
        lappend lines [format "margin %s %s %.2f" $level $stage [dict get $table_margin $level,$stage]]
    }
}
lappend lines ""
lappend lines "# needed LEVEL STAGE NS"
foreach level $levels {
    foreach stage $stages {
        lappend lines [format "needed %s %s %.2f" $level $stage [dict get $table_needed $level,$stage]]
    }
}
file mkdir $out_dir
set channel [open $out_dir/stage_drift.txt w]
puts $channel [join $lines "\n"]
close $channel

# Readable table for the run record
set lines {}
lappend lines ".. list-table:: Setup margin by stage against drift to extracted sign-off (slow corner, func)"
lappend lines "   :header-rows: 1"
lappend lines ""
set header {Level Stage Database "Margin (ns)" "WNS at stage (ns)" "WNS drift (ns)" "Endpoint drift p90 (ns)" \
    "Endpoint drift max (ns)" "Drift (ns)" Covered}
lappend lines "   * - [lindex $header 0]"
foreach title [lrange $header 1 end] {
    lappend lines "     - $title"
}
foreach row $rows {
    lassign $row level stage source value worst worst_drift p90 high missing drift
    lappend lines "   * - $level ([dict get $this_run $level])"
    lappend lines "     - $stage"
    lappend lines "     - ``[file tail [lindex $source 0]]``"
    foreach figure [list $value $worst $worst_drift $p90 $high $drift] {
        lappend lines [format "     - %.3f" $figure]
    }
    lappend lines "     - [expr {$value >= $drift ? "yes" : "no"}]"
}
set table [join $lines "\n"]
set channel [open $out_dir/margin_table.rst w]
puts $channel $table
close $channel

puts $table
puts ""
puts "stage drift table ($out_dir/stage_drift.txt):"
set channel [open $out_dir/stage_drift.txt r]
foreach line [split [string trim [read $channel]] "\n"] {
    if {[regexp {^(drift|margin) } $line]} {
        puts "  $line"
    }
}
close $channel
puts ""

# Verdicts: the margins that this build used against its own drift
set failures 0
foreach row $rows {
    lassign $row level stage source value worst worst_drift p90 high missing drift
    set verdict [expr {$value >= $drift ? "PASS" : "FAIL"}]
    if {$verdict ne "PASS"} {
        incr failures
    }
    lassign [dict get $final_of $level] final_source
    puts [format "margin_table %s %s: %s margin %.3f ns, drift %.3f ns (wns %+.3f, endpoint p90 %+.3f, max %+.3f, %d of %d endpoints not timed at the stage) from %s to %s (%s, run %s)" \
        $level $stage $verdict $value $drift $worst_drift $p90 $high $missing $endpoint_count \
        [file tail [lindex $source 0]] [file tail [lindex $final_source 0]] [file tail $margins_file] \
        [dict get $this_run $level]]
}
foreach level $levels {
    foreach stage $stages {
        set value [dict get $table_margin $level,$stage]
        set needed [dict get $table_needed $level,$stage]
        set verdict [expr {$value >= $needed ? "PASS" : "FAIL"}]
        if {$verdict ne "PASS"} {
            incr failures
        }
        puts [format "margin_table %s %s: %s table margin %.2f ns, needed %.2f ns, worst drift %.3f ns over %d runs" \
            $level $stage $verdict $value $needed [dict get $stage_worst $level,$stage] \
            [dict get $stage_runs $level]]
    }
}
foreach note $notes {
    puts $note
}
exit [expr {$failures > 0}]
