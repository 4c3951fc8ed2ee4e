#!/usr/bin/env tclsh
# Committed stage margins of the top against their targets, and the track's beside them

set check stage_margin
source scripts/checks/release_targets.tcl

set stages {place cts grt}
set bounds [numbers MARGIN_BOUNDS 3]
set top_references [numbers R13_MARGINS_TOP 3]
set track_references [numbers R13_MARGINS_TRACK 3]

set table [setting DRIFT_TABLE]
set margins {}
foreach line [split [read_file $table] "\n"] {
    if {![regexp {^\s*margin\s} $line]} {
        continue
    }
    if {![regexp {^\s*margin\s+(rdc_track|rdc_cluster)\s+(place|cts|grt)\s+(\S+)\s*$} $line -> level stage value]
        || ![string is double -strict $value]} {
        stop "$table: margin line unread: '$line'"
    }
    if {[dict exists $margins $level $stage]} {
        stop "$table sets the $stage margin of $level twice"
    }
    dict set margins $level $stage $value
}

foreach level {rdc_cluster rdc_track} {
    foreach stage $stages bound $bounds top_reference $top_references track_reference $track_references {
        if {![dict exists $margins $level $stage]} {
            stop "$table has no $stage margin of $level"
        }
        set shown [format %.2f [dict get $margins $level $stage]]
        if {$level eq "rdc_cluster"} {
            judge "stage_margin $level $stage" $shown " ns" $bound $top_reference
        } else {
            judge "stage_margin $level $stage" $shown " ns" "" $track_reference
        }
    }
}

exit $failed
