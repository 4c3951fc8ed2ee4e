# Clock arrivals at register and macro clock pins, by clock and corner

# {clock {corner ns}} for the late rising arrival at a clock pin, with the
# clock's edge time taken off. The late arrival carries the 5% derate.
proc clock_pin_arrivals {pin} {
    set found {}
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> corner clock mark]} {
                continue
            }
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
            if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
                dict set found $clock $corner $time
            }
        }
        $paths finish
    }
    return $found
}

# Register clock pins by clock: {clock {corner {pin ns ...}}}. Clock gates
# are left out, because they are no sinks of the tree.
proc register_arrivals {clock_gates} {
    # path iterators are empty until the timing is updated
    sta::worst_slack -max
    set found {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell in $clock_gates} {
            continue
        }
        dict for {clock corners} [clock_pin_arrivals $pin] {
            dict for {corner time} $corners {
                set pairs {}
                if {[dict exists $found $clock $corner]} {
                    set pairs [dict get $found $clock $corner]
                }
                lappend pairs [get_full_name $pin] $time
                dict set found $clock $corner $pairs
            }
        }
    }
    return $found
}

# {count min max mean} of a list of pin and time pairs
proc arrival_figures {pairs} {
    set times {}
    foreach {pin time} $pairs {
        lappend times $time
    }
    if {![llength $times]} {
        return {0 0 0 0}
    }
    set sum [tcl::mathop::+ {*}$times]
    return [list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {$sum / [llength $times]}]]
}

proc arrival_row {label pairs} {
    lassign [arrival_figures $pairs] count low high mean
    return [format "%-34s %6d %8.3f %8.3f %8.3f %8.3f" $label $count $low $high [expr {$high - $low}] $mean]
}

proc arrival_header {} {
    return [format "%-34s %6s %8s %8s %8s %8s" "" pins "min ns" "max ns" "spread" "mean ns"]
}

proc read_names {path} {
    set channel [open $path r]
    set names [split [string trim [read $channel]]]
    close $channel
    return $names
}
