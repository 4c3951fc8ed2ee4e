#!/usr/bin/env tclsh
# Cells added after synthesis over all levels, placed less logic cells

set check cells_added
source scripts/checks/release_targets.tcl

set bound [numbers CELLS_ADDED_BOUND 1]
set track [signoff_figures [setting TRACK_SIGNOFF] rdc_track]
set top [signoff_figures [setting TOP_SIGNOFF] rdc_cluster]

foreach level {track top} {
    set placed($level) [figure [set $level] placed_cells]
    set logic($level) [figure [set $level] logic_cells]
    if {![string is integer -strict $placed($level)] || ![string is integer -strict $logic($level)]} {
        stop "[lindex [set $level] 2]: placed_cells and logic_cells are no cell counts"
    }
}

set added [expr {4 * ($placed(track) - $logic(track)) + $placed(top) - $logic(top)}]
judge cells_added $added "" $bound $bound \
    " = 4 x ($placed(track) - $logic(track)) + ($placed(top) - $logic(top)) of [lindex $track 0] and [lindex $top 0]"

exit $failed
