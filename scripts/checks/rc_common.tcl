# Net figures and a weighted least-squares solve for the RC fit and correlation

# Total resistance of each net in a SPEF file, in ohms, by unescaped name.
# The timer keeps an estimate as reduced models, whose resistors it can't sum,
# so resistance is read from the SPEF that the estimate or extraction wrote.
proc spef_resistance {path} {
    set channel [open $path r]
    set names {}
    set scale 1.0
    set found {}
    set net ""
    set in_res 0
    while {[gets $channel line] >= 0} {
        if {$in_res} {
            if {[string index $line 0] eq "*"} {
                set in_res 0
            } elseif {[llength $line] == 4} {
                dict set found $net [expr {[dict get $found $net] + $scale * [lindex $line 3]}]
                continue
            } else {
                continue
            }
        }
        if {[regexp {^\*R_UNIT (\S+) (\S+)} $line -> value unit]} {
            set scale [expr {$value * [dict get {OHM 1.0 KOHM 1000.0 MOHM 1e6} [string toupper $unit]]}]
        } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
            dict set names $index $name
        } elseif {[regexp {^\*D_NET (\S+)} $line -> token]} {
            if {[dict exists $names $token]} {
                set token [dict get $names $token]
            }
            set net [regsub -all {\\(.)} $token {\1}]
            dict set found $net 0.0
        } elseif {$line eq "*RES"} {
            set in_res 1
        }
    }
    close $channel
    return $found
}

# {net {type wire_capacitance_F wire_resistance_ohm}} of every routed signal
# and clock net with a driver, capacitance from the timer and resistance from
# the SPEF of the same parasitics
proc record_nets {spef} {
    set resistances [spef_resistance $spef]
    set found {}
    set scene [sta::cmd_scene]
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL"} {
            continue
        }
        set type [$db_net getSigType]
        if {$type ni {SIGNAL CLOCK} || [$db_net getITermCount] + [$db_net getBTermCount] < 2} {
            continue
        }
        dict set found [get_full_name $net] [list [string tolower $type] \
            [$net wire_capacitance $scene max] \
            [expr {[dict exists $resistances [get_full_name $net]] ? [dict get $resistances [get_full_name $net]] : 0.0}]]
    }
    return $found
}

# Scales x minimizing the sum of (weight * (target - row . x))^2, by the
# normal equations and Gaussian elimination with partial pivoting
proc least_squares {rows targets weights} {
    set size [llength [lindex $rows 0]]
    for {set i 0} {$i < $size} {incr i} {
        for {set j 0} {$j <= $size} {incr j} {
            set normal($i,$j) 0.0
        }
    }
    foreach row $rows target $targets weight $weights {
        set squared [expr {$weight * $weight}]
        for {set i 0} {$i < $size} {incr i} {
            set value [lindex $row $i]
            for {set j 0} {$j < $size} {incr j} {
                set normal($i,$j) [expr {$normal($i,$j) + $squared * $value * [lindex $row $j]}]
            }
            set normal($i,$size) [expr {$normal($i,$size) + $squared * $value * $target}]
        }
    }
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set i $column} {$i < $size} {incr i} {
            if {abs($normal($i,$column)) > abs($normal($pivot,$column))} {
                set pivot $i
            }
        }
        if {$normal($pivot,$column) == 0.0} {
            error "least_squares: singular system at column $column"
        }
        for {set j 0} {$j <= $size} {incr j} {
            set swap $normal($column,$j)
            set normal($column,$j) $normal($pivot,$j)
            set normal($pivot,$j) $swap
        }
        for {set i 0} {$i < $size} {incr i} {
            if {$i == $column} {
                continue
            }
            set factor [expr {$normal($i,$column) / $normal($column,$column)}]
            for {set j $column} {$j <= $size} {incr j} {
                set normal($i,$j) [expr {$normal($i,$j) - $factor * $normal($column,$j)}]
            }
        }
    }
    set scales {}
    for {set i 0} {$i < $size} {incr i} {
        lappend scales [expr {$normal($i,$size) / $normal($i,$i)}]
    }
    return $scales
}
