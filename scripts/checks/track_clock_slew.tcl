#!/usr/bin/env tclsh
# Each track's clk slew as the top's tree delivers it, against the views' slew

set check track_clock_slew
source scripts/checks/release_targets.tcl

set tolerance [numbers TRACK_CLOCK_SLEW_TOLERANCE 1]

# Views' slew, from the one command of the settings that sets it
set settings [setting TRACK_SETTINGS]
set command ""
foreach line [split [read_file $settings] "\n"] {
    if {$command ne "" || [regexp {^\s*set\s+view_clock_transition\s} $line]} {
        append command $line "\n"
        if {[info complete $command]} {
            break
        }
    }
}
set reader [interp create -safe]
if {$command eq "" || [catch {$reader eval $command} view]} {
    stop "$settings sets no view_clock_transition"
}
foreach corner {slow fast} {
    if {[catch {dict get $view clk $corner} slew] || ![string is double -strict $slew]} {
        stop "$settings: view_clock_transition has no slew of clk at $corner"
    }
    set committed($corner) $slew
}

# Delivered slew, from the top's clock report
set path [setting CLOCK_REPORT_DIR]/rdc_cluster.rpt
set source [clock_source $path]
lassign [clock_rows $path] arrivals slews
foreach corner {slow fast} {
    foreach instance {u_track0 u_track1 u_track2 u_track3} {
        set slew [lindex [clock_row $slews "clk $corner $instance/clk" $path] 2]
        set offset [format %+.3f [expr {$slew - $committed($corner)}]]
        verdict "track_clock_slew $instance $corner" [expr {abs($offset) <= $tolerance}] \
            "$slew ns at the pin ($source), views $committed($corner) ns, $offset ns off (within $tolerance ns)"
    }
}

exit $failed
