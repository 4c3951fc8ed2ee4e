# Clock skew and insertion delay across both levels, from the flat session

source scripts/checks/clock_arrivals.tcl
source scripts/checks/flat_session.tcl
set report_dir build/checks_timing/clock
file mkdir $report_dir

# The track's interface constraints leave 1.7 ns of each cycle for the skew
# between the track's tree and the top's.
set level_offset_limit 1.7

set clock_gates [read_names build/tech/clock_gates.txt]
set arrivals [register_arrivals $clock_gates]

set lines [list "flat rdc_cluster, mode $mode, corner $corner, late rising arrivals" [arrival_header]]
set failures {}
dict for {clock corners} $arrivals {
    if {![dict exists $corners $corner]} {
        continue
    }
    set pairs [dict get $corners $corner]
    lappend lines [arrival_row "$clock all registers" $pairs]

    # registers by level
    set by_level {}
    foreach {pin time} $pairs {
        dict lappend by_level [level_of $pin] $pin $time
    }
    foreach level [lsort [dict keys $by_level]] {
        lappend lines [arrival_row "$clock $level registers" [dict get $by_level $level]]
    }
    if {[dict exists $by_level top]} {
        set top_mean [lindex [arrival_figures [dict get $by_level top]] 3]
        foreach instance $instances {
            if {![dict exists $by_level $instance]} {
                continue
            }
            set offset [expr {[lindex [arrival_figures [dict get $by_level $instance]] 3] - $top_mean}]
            lappend lines [format "%-34s %+.3f ns against the top's registers" "$clock $instance mean" $offset]
            if {abs($offset) > $level_offset_limit} {
                lappend failures [format "%s %s %+.3f ns" $clock $instance $offset]
            }
        }
    }
}

# Macro clock pins, and the first cells behind each track's clock pin
set macro_pins {}
foreach instance [get_cells -hierarchical *] {
    if {[string match RM_IHPSG13_* [get_property $instance ref_name]]} {
        foreach pin [get_pins -of_objects $instance -filter "is_clock==1"] {
            lappend macro_pins $pin
        }
    }
}
foreach instance $instances {
    foreach pin [get_pins -quiet -of_objects [get_nets $instance/clk] -filter "direction==input"] {
        lappend macro_pins $pin
    }
}
foreach pin $macro_pins {
    dict for {clock corners} [clock_pin_arrivals $pin] {
        if {[dict exists $corners $corner]} {
            lappend lines [arrival_row "$clock [get_full_name $pin]" [list $pin [dict get $corners $corner]]]
        }
    }
}

set channel [open $report_dir/flat_${mode}_${corner}.rpt w]
foreach line $lines {
    puts $line
    puts $channel $line
}
close $channel

set verdict PASS
if {[llength $failures] || ![dict size $arrivals] || [llength $missing]} {
    set verdict FAIL
}
set summary {}
dict for {clock corners} $arrivals {
    if {[dict exists $corners $corner]} {
        lassign [arrival_figures [dict get $corners $corner]] count low high
        lappend summary [format "%s insertion %.3f to %.3f ns, skew %.3f ns" $clock $low $high [expr {$high - $low}]]
    }
}
if {[llength $failures]} {
    lappend summary "level offsets over $level_offset_limit ns: [join $failures {, }]"
}
if {[llength $missing]} {
    lappend summary "[llength $missing] drivers without parasitics"
}
puts "clock_report flat $mode $corner: $verdict [join $summary {; }]"
exit [expr {$verdict ne "PASS"}]
