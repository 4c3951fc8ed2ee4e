# Clock skew and insertion delay of one level, from its own database

source scripts/checks/clock_arrivals.tcl
source flow/scripts/open.tcl
set report_dir build/checks_timing/clock
file mkdir $report_dir

# Parasitics
# The final database is timed on its own extraction, earlier ones on the
# estimate of their stage.
set stage $::env(STAGE_INPUT)
if {$stage eq "4_place.odb" || $stage eq "4_1_global.odb"} {
    puts "clock_report $design: FAIL $stage has no clock tree"
    exit 1
}
set_propagated_clock [all_clocks]
if {$stage eq "final.odb"} {
    read_spef $build_dir/final.spef
    set parasitics "final.spef"
} elseif {$stage eq "5_cts.odb"} {
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    estimate_parasitics -global_routing
    set parasitics "global-route estimate"
}

set clock_gates [read_names build/tech/clock_gates.txt]
set arrivals [register_arrivals $clock_gates]
set registers 0
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $clock_gates} {
        incr registers
    }
}

# Macro clock pins
set macro_pins {}
foreach instance [get_cells *] {
    if {[string match RM_IHPSG13_* [get_property $instance ref_name]] || [get_property $instance ref_name] eq "rdc_track"} {
        foreach pin [get_pins -of_objects $instance -filter "is_clock==1"] {
            lappend macro_pins $pin
        }
    }
}

set channel [open $report_dir/${design}.rpt w]
set lines [list "$design from $stage ($parasitics), mode $mode, late rising arrivals" [arrival_header]]
set clocked 0
dict for {clock corners} $arrivals {
    foreach corner [lsort [dict keys $corners]] {
        set pairs [dict get $corners $corner]
        lappend lines [arrival_row "$clock $corner registers" $pairs]
        if {$corner eq "slow"} {
            incr clocked [expr {[llength $pairs] / 2}]
        }
    }
}
foreach pin $macro_pins {
    dict for {clock corners} [clock_pin_arrivals $pin] {
        dict for {corner time} $corners {
            lappend lines [arrival_row "$clock $corner [get_full_name $pin]" [list $pin $time]]
        }
    }
}

# Slew at the macro clock pins, the worse edge
# get_property gives a pin's slew over every corner at once, so each corner's
# slew is read from the vertex for that corner's scene alone.
foreach pin $macro_pins {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [clock_pin_arrivals $pin] {
        foreach corner [dict keys $corners] {
            set scene [list [sta::find_scene $corner]]
            set slew [expr {max([$vertex slew_scenes_string rise $scene max 0 6],
                [$vertex slew_scenes_string fall $scene max 0 6])}]
            lappend lines [format "%-34s %6d %8.3f %8.3f" "slew $clock $corner [get_full_name $pin]" 1 $slew $slew]
        }
    }
}
foreach line $lines {
    puts $line
    puts $channel $line
}
close $channel

# Every register must be reached by a propagated clock.
set verdict PASS
if {$clocked != $registers} {
    set verdict FAIL
}
set summary {}
dict for {clock corners} $arrivals {
    foreach corner {slow fast} {
        if {[dict exists $corners $corner]} {
            lassign [arrival_figures [dict get $corners $corner]] count low high mean
            lappend summary [format "%s %s insertion %.3f to %.3f ns, skew %.3f ns" $clock $corner $low $high [expr {$high - $low}]]
        }
    }
}
puts "clock_report $design: $verdict $clocked of $registers registers clocked, [join $summary {; }] ($stage, $parasitics)"
exit [expr {$verdict ne "PASS"}]
