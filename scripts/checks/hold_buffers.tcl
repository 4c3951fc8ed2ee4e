#!/usr/bin/env tclsh
# Hold buffers in the final databases of both levels, four tracks and the top

set check hold_buffers
source scripts/checks/release_targets.tcl

# Hold repair names each buffer it inserts holdN. They are counted in the
# database, because the repair's own log lines fall short of them at the top
# (release 1.3's top logged 861 over three stages and holds 1197).
proc hold_buffers {path} {
    if {![file isfile $path]} {
        stop "$path is missing"
    }
    set channel [open $path r]
    set declared -1
    set components 0
    set count 0
    while {[gets $channel line] >= 0} {
        if {$declared < 0} {
            regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared
            continue
        }
        if {[regexp {^\s*END COMPONENTS} $line]} {
            break
        }
        if {[regexp {^\s*-\s+(\S+)\s+\S+} $line -> name]} {
            incr components
            if {[regexp {^hold\d+$} $name]} {
                incr count
            }
        }
    }
    close $channel
    if {$declared < 0 || $components != $declared} {
        stop "$path: $components components read of [expr {$declared < 0 ? "no" : $declared}] declared"
    }
    return $count
}

set bound [numbers HOLD_BUFFERS_BOUND 1]
set track [hold_buffers [setting TRACK_DEF]]
set top [hold_buffers [setting TOP_DEF]]
judge hold_buffers [expr {4 * $track + $top}] "" $bound $bound \
    " = 4 x $track + $top instances named holdN in [setting TRACK_DEF] and [setting TOP_DEF]"

exit $failed
