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

# Registers and SRAM clock pins together
set sram_pins {}
foreach pin $macro_pins {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sram_pins $pin
    }
}
lappend lines [arrival_header]
dict for {clock corners} $arrivals {
    if {![dict exists $corners $corner]} {
        continue
    }
    set pairs [dict get $corners $corner]
    foreach pin $sram_pins {
        set sram_arrivals [clock_pin_arrivals $pin]
        if {[dict exists $sram_arrivals $clock $corner]} {
            lappend pairs [get_full_name $pin] [dict get $sram_arrivals $clock $corner]
        }
    }
    lappend lines [arrival_row "$clock registers and macros" $pairs]
}

# Slew at the clock pins, the worse edge of each
proc slew_row {label pins} {
    set slews {}
    foreach pin $pins {
        lappend slews [get_property $pin slew_max]
    }
    return [format "%-34s %6d %8.3f %8.3f" "slew $label" [llength $slews] \
        [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]]
}

set register_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] $pin
}
lappend lines [format "%-34s %6s %8s %8s" "clock pin slew" pins "min ns" "max ns"]
dict for {clock corners} $arrivals {
    if {![dict exists $corners $corner]} {
        continue
    }
    set groups [dict create all {}]
    foreach {name time} [dict get $corners $corner] {
        dict lappend groups all [dict get $register_pins $name]
        dict lappend groups [level_of $name] [dict get $register_pins $name]
    }
    foreach group [lsort [dict keys $groups]] {
        lappend lines [slew_row "$clock $group registers" [dict get $groups $group]]
    }
}
foreach pin $macro_pins {
    dict for {clock corners} [clock_pin_arrivals $pin] {
        if {[dict exists $corners $corner]} {
            lappend lines [slew_row "$clock [get_full_name $pin]" [list $pin]]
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
