# Clock nets over the fanout limit
# The tree builder puts no buffer on an H-tree segment shorter than the buffer
# distance, so a small tree's root can drive all 16 of its level-4 buffers,
# over the kit's fanout limit of 8 (pclk's root in run C3, a detector gate in
# run S14). Each such net gets one buffer for every group of up to 8 loads,
# taken in order of location.
proc split_clock_fanout {limit} {
    global cts_root_buffer
    set block [ord::get_db_block]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] <= $limit} {
            continue
        }
        set placed {}
        foreach iterm $loads {
            set location [[$iterm getInst] getLocation]
            lappend placed [list [lindex $location 0] [lindex $location 1] $iterm]
        }
        set placed [lsort -integer -index 1 [lsort -integer -index 0 $placed]]
        set groups [expr {([llength $placed] + $limit - 1) / $limit}]
        set size [expr {([llength $placed] + $groups - 1) / $groups}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set pins {}
            set x 0
            set y 0
            foreach member $members {
                lassign $member member_x member_y iterm
                lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                incr x $member_x
                incr y $member_y
            }
            set x [expr {$x / [llength $members] / 1000.0}]
            set y [expr {$y / [llength $members] / 1000.0}]
            insert_buffer -buffer_cell $cts_root_buffer -load_pins $pins -location [list $x $y] \
                -buffer_name clock_fanout_split -net_name clock_fanout_split
        }
        puts "clock net [$net getName]: [llength $loads] loads split over $groups buffers"
        incr split
    }
    return $split
}

# Registers far from their clock driver
# A leaf of the tree builder can reach a register that placement drew away
# from its cluster (1.2 mm in the trial of run C12, 167 ps of slew at the
# typical corner). Register and macro clock pins farther than the limit get a
# buffer placed the limit away from them towards the driver, until every one
# is within reach. Tree buffers are not counted, since a long net to a single
# buffer input passes, and nets held by dont_touch (the designed trunk) are
# left alone.
proc repeat_long_clock_nets {limit} {
    global cts_root_buffer
    set block [ord::get_db_block]
    set reach [expr {int($limit * [$block getDbUnitsPerMicron])}]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
            lappend nets $net
        }
    }
    set added 0
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set pins {}
        set x 0
        set y 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {![$master isSequential] && ![$master isBlock]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] load_x load_y
            if {abs($load_x - $driver_x) + abs($load_y - $driver_y) > $reach} {
                lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                incr x $load_x
                incr y $load_y
            }
        }
        if {[llength $pins] == 0} {
            continue
        }
        set x [expr {$x / [llength $pins]}]
        set y [expr {$y / [llength $pins]}]
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set step [expr {min(double($reach), $distance / 2.0) / $distance}]
        set buffer_x [expr {($x + $step * ($driver_x - $x)) / 1000.0}]
        set buffer_y [expr {($y + $step * ($driver_y - $y)) / 1000.0}]
        insert_buffer -buffer_cell $cts_root_buffer -load_pins $pins -location [list $buffer_x $buffer_y] \
            -buffer_name clock_repeater -net_name clock_repeater
        puts [format "clock net %s: %d loads %.0f um away, repeater at (%.1f, %.1f)" [$net getName] \
            [llength $pins] [expr {$distance / 1000.0}] $buffer_x $buffer_y]
        lappend nets $net
        incr added
        if {$added > 100} {
            error "repeat_long_clock_nets: over 100 repeaters, stopped"
        }
    }
    return $added
}
