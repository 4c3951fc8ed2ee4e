# Port budgets of a level that holds hardened blocks, as flat timing counts them
#
# The SDC counts a port's budget from the mean clock arrival at the level's
# registers (at_mean_arrival). Sign-off of the top sees the tracks as views
# and leaves their registers out of that mean; flat timing of the cluster
# (make flat-timing) counts every register and SRAM, the tracks' too, whose
# arrivals lie later: at the slow corner of run C8 the flat mean stood about
# 0.30 ns after the top's own, so the top's flow repaired no output port
# against it and flat hold missed by 0.049 ns on five outputs.
#
# read_flow_sdc reads the SDC, and once the tree is built on a level whose
# settings name its blocks (flat_port_blocks), measures the flat mean at each
# corner from the blocks' arrival files (written with their views by
# write_views.tcl) and the arrivals at the blocks' clock pins, sets
# ::flow_port_shift to the largest offset from the level's own mean, and reads
# the SDC again. The SDC tightens input setup and output hold budgets by that
# offset, so that the flow meets both references. Sign-off reads the SDC
# without it.

# {corner seconds}: the mean latency of clock over every clocked pin of the
# level and of its blocks, as one flat session would take it.
proc flat_mean_arrival {clock} {
    set blocks [dict keys $::flat_port_blocks]
    set all [::clock_arrival::latencies $blocks]
    if {![dict exists $all $clock]} {
        error "flat_mean_arrival: $clock reaches no register"
    }
    set sums {}
    set counts {}
    dict for {pin corners} [dict get $all $clock] {
        dict for {corner time} $corners {
            if {![dict exists $sums $corner]} {
                dict set sums $corner 0.0
                dict set counts $corner 0
            }
            dict set sums $corner [expr {[dict get $sums $corner] + $time}]
            dict set counts $corner [expr {[dict get $counts $corner] + 1}]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::flat_port_blocks $master]} {
            continue
        }
        lassign [dict get $::flat_port_blocks $master] view_dir clock_pin
        set pin [get_pins [$inst getName]/$clock_pin]
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $arrivals $clock]} {
            error "flat_mean_arrival: $clock does not reach [$inst getName]/$clock_pin"
        }
        dict for {corner time} [dict get $arrivals $clock] {
            set path $view_dir/${master}_${corner}_arrival.txt
            set channel [open $path r]
            set rows [split [string trim [read $channel]] "\n"]
            close $channel
            set found 0
            foreach row $rows {
                if {[string match "#*" $row]} {
                    continue
                }
                if {[llength $row] != 3 || ![string is integer -strict [lindex $row 1]]
                    || ![string is double -strict [lindex $row 2]]} {
                    error "$path: unexpected line: $row"
                }
                lassign $row block_clock count mean
                if {$block_clock eq $clock_pin} {
                    dict set sums $corner [expr {[dict get $sums $corner] + $count * ($time + $mean * 1e-9)}]
                    dict set counts $corner [expr {[dict get $counts $corner] + $count}]
                    incr found
                }
            }
            if {$found != 1} {
                error "$path: no single line for clock $clock_pin"
            }
        }
    }
    set means {}
    dict for {corner sum} $sums {
        dict set means $corner [expr {$sum / [dict get $counts $corner]}]
    }
    return $means
}

# The largest offset in ns, over the corners, of the later of the two means
# (the level's own, which sign-off takes, and the flat one) after the arrival
# at the reference pin that this session's SDC counts from; 0 where the
# reference pin is the later one. With several corners loaded, the reference
# pin is the register nearest the mean at all of them, so it can lie off the
# mean at each.
proc flat_port_shift {clock} {
    lassign [::clock_arrival::measure $clock] name pins own
    if {![dict size $own]} {
        error "flat_port_shift: $clock has no propagated arrivals"
    }
    set flat [flat_mean_arrival $name]
    set reference [lindex [at_mean_arrival $name] end]
    set arrivals [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1]
    set shift 0.0
    dict for {corner time} $own {
        set at_reference [dict get $arrivals $name $corner]
        set later [expr {max($time, [dict get $flat $corner])}]
        set offset [expr {($later - $at_reference) * 1e9}]
        puts [format "port budgets, %s at %s: own mean %.3f ns, flat mean %.3f ns, reference pin %.3f ns, offset %+.3f ns" \
            $name $corner [expr {$time * 1e9}] [expr {[dict get $flat $corner] * 1e9}] \
            [expr {$at_reference * 1e9}] $offset]
        set shift [expr {max($shift, $offset)}]
    }
    return $shift
}

proc read_flow_sdc {path} {
    unset -nocomplain ::flow_port_shift
    read_sdc $path
    if {![info exists ::flat_port_blocks] || !([info exists ::clock_tree_built] && $::clock_tree_built)} {
        return
    }
    set ::flow_port_shift [format %.3f [flat_port_shift $::flat_port_clock]]
    puts "port budgets: input setup and output hold tightened by $::flow_port_shift ns"
    read_sdc $path
}

# Mean clock latency in ns of a hardened block's registers at a corner, from
# the arrival file written with its views
proc block_mean_latency {master corner} {
    lassign [dict get $::flat_port_blocks $master] view_dir clock_pin
    set path $view_dir/${master}_${corner}_arrival.txt
    set channel [open $path r]
    set rows [split [string trim [read $channel]] "\n"]
    close $channel
    foreach row $rows {
        if {[string match "#*" $row]} {
            continue
        }
        if {[llength $row] == 3 && [lindex $row 0] eq $clock_pin && [string is double -strict [lindex $row 2]]} {
            return [lindex $row 2]
        }
    }
    error "$path: no line for clock $clock_pin"
}
