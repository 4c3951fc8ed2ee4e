#!/usr/bin/env tclsh
# Power of the whole cluster at full load, and the share of its clock network

set check full_load_power
source scripts/checks/release_targets.tcl

set bound [numbers FULL_LOAD_POWER_BOUND 1]
lassign [numbers R13_CLOCK_POWER 2] clock_reference share_reference
set track [signoff_figures [setting TRACK_SIGNOFF] rdc_track]
set top [signoff_figures [setting TOP_SIGNOFF] rdc_cluster]

set power [figure $top power_mw]
judge full_load_power [format %.3f $power] " mW" $bound $bound " of [lindex $top 0]"

# The top's power holds each track as a macro at the track's own figure, so
# its macros must reach four tracks' power, within 1%. Less means that the
# figure above leaves tracks out.
set macros [figure $top macro_power_mw]
set track_power [figure $track power_mw]
set rest [expr {$macros - 4 * $track_power}]
verdict "full_load_power tracks" [expr {$rest > -0.01 * 4 * $track_power}] \
    [format "%.3f mW of macros in the top, 4 x %.3f mW of the track and %.3f mW of SRAMs" $macros $track_power $rest]

set top_clock [figure $top clock_power_mw]
set track_clock [figure $track clock_power_mw]
set clock [expr {$top_clock + 4 * $track_clock}]
puts [format "clock_power: INFO %.3f mW = %.3f + 4 x %.3f, %.2f%% of %.3f mW (no bound; release 1.3 %s mW, %s%%)" \
    $clock $top_clock $track_clock [expr {100 * $clock / $power}] $power $clock_reference $share_reference]

exit $failed
