# Scan chains traced from scan_out back to scan_in through the scan flops' Q
# and SCD pins, with a hardened block's chains taken from its own netlist
#
# tclsh scan_trace.tcl -netlist FILE -models {FILES} ?-block FILE? -lengths FILE -report FILE

set options [dict create -block "" -models ""]
foreach {name value} $argv {
    dict set options $name $value
}
foreach name {-netlist -lengths -report} {
    if {![dict exists $options $name]} {
        puts stderr "scan_trace: missing $name"
        exit 2
    }
}

# Port directions and widths of every module in the model files
proc read_ports {file} {
    global port_dir port_width module_ports
    set handle [open $file]
    set text [read $handle]
    close $handle
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text
    foreach body [lrange [regexp -all -inline -indices {\mmodule\s} $text] 0 end] {
        set start [lindex $body 1]
        set stop [string first endmodule $text $start]
        set module_text [string range $text $start $stop]
        if {![regexp {^\s*(\\\S+|[A-Za-z_][\w$]*)} $module_text -> module]} {
            continue
        }
        set module [string trimleft $module \\]
        set module_ports($module) 1
        foreach {-> direction range names} [regexp -all -inline \
                {\m(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(\[[^\]]*\])?\s*([^;]*);} $module_text] {
            set width 1
            if {[regexp {\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]} $range -> msb lsb]} {
                set width [expr {abs($msb - $lsb) + 1}]
            }
            foreach name [split $names ,] {
                set name [string trim [string trimleft [string trim $name] \\]]
                if {$name eq ""} {
                    continue
                }
                set port_dir($module,$name) $direction
                set port_width($module,$name) $width
            }
        }
    }
}

proc net_name {token} {
    return [string trim [string trimleft [string trim $token] \\]]
}

# The top module of a netlist, as instances, pins, drivers and ports.
# Every array is keyed with a prefix, so that a block and its top can be
# held side by side.
proc read_netlist {prefix file} {
    global port_dir port_width module_ports
    upvar #0 ${prefix}_cell cell ${prefix}_conn conn ${prefix}_driver driver \
        ${prefix}_ports ports ${prefix}_module top_module
    set handle [open $file]
    set text [read $handle]
    close $handle
    regsub -all {//[^\n]*} $text {} text

    if {![regexp {\mmodule\s+(\\\S+|[\w$]+)\s*\(([^;]*)\)\s*;(.*)\mendmodule} $text -> top_module -> body]} {
        error "no module in $file"
    }
    set top_module [net_name $top_module]
    set ports {}
    foreach statement [split $body ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} {
            continue
        }
        if {[regexp {^(input|output|inout)\s+(\[[^\]]*\])?\s*(.*)$} $statement -> direction range names]} {
            set width 1
            if {[regexp {\[\s*(\d+)\s*:\s*(\d+)\s*\]} $range -> msb lsb]} {
                set width [expr {$msb - $lsb + 1}]
            }
            foreach name [split $names ,] {
                set name [net_name $name]
                dict set ports $name [list $direction $width]
                set port_dir($top_module,$name) $direction
                set port_width($top_module,$name) $width
            }
            continue
        }
        if {[regexp {^(wire|supply0|supply1)\M} $statement]} {
            continue
        }
        if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> lhs rhs]} {
            set driver([net_name $lhs]) [list assign [net_name $rhs]]
            continue
        }
        if {![regexp {^(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$} $statement -> master inst pins]} {
            error "unparsed statement in $file: [string range $statement 0 120]"
        }
        set master [net_name $master]
        set inst [net_name $inst]
        if {![info exists module_ports($master)]} {
            error "no model for $master ($inst) in $file"
        }
        set cell($inst) $master
        foreach {-> pin expression} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $pins] {
            if {$expression eq ""} {
                continue
            }
            if {![info exists port_dir($master,$pin)]} {
                error "$master has no pin $pin ($inst)"
            }
            if {[string index $expression 0] eq "\{"} {
                set bits [split [string trim $expression "\{\} \t\n"] ,]
            } else {
                set bits [list $expression]
            }
            set width $port_width($master,$pin)
            if {[llength $bits] != $width} {
                error "$inst.$pin: [llength $bits] bits for a $width-bit pin"
            }
            set index [expr {$width - 1}]
            foreach bit $bits {
                set key [expr {$width == 1 ? $pin : "$pin\[$index\]"}]
                set net [net_name $bit]
                set conn($inst,$key) $net
                if {$port_dir($master,$pin) eq "output"} {
                    set driver($net) [list $inst $key]
                }
                incr index -1
            }
        }
    }
}

# One chain, from a scan_out bit back to a scan_in bit
proc trace {prefix port_bit} {
    global block_chain
    upvar #0 ${prefix}_cell cell ${prefix}_conn conn ${prefix}_driver driver
    set net $port_bit
    set length 0
    set inverted 0
    set flops {}
    set visited [dict create]
    while 1 {
        if {[dict exists $visited $net]} {
            return [list broken "loop at net $net" $length $inverted $flops]
        }
        dict set visited $net 1
        if {[regexp {^scan_in\[(\d+)\]$} $net -> source]} {
            return [list ok $source $length $inverted $flops]
        }
        if {[regexp {^1'b[01]$} $net]} {
            return [list broken "tied to $net" $length $inverted $flops]
        }
        if {![info exists driver($net)]} {
            return [list broken "net $net has no driver" $length $inverted $flops]
        }
        lassign $driver($net) inst pin
        if {$inst eq "assign"} {
            set net $pin
            continue
        }
        set master $cell($inst)
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net $conn($inst,A)
        } elseif {[regexp {^sg13g2_and2_} $master] && [string match scan_out_gate_* $inst]} {
            # the top's scan outputs pass an AND with scan_en, high in shift
            set net $conn($inst,A)
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set inverted [expr {!$inverted}]
            set net $conn($inst,A)
        } elseif {$pin eq "Q" && [info exists conn($inst,SCD)]} {
            incr length
            lappend flops $inst
            set net $conn($inst,SCD)
        } elseif {[regexp {^scan_out\[(\d+)\]$} $pin -> index] && [info exists block_chain($master,$index)]} {
            lassign $block_chain($master,$index) status source block_length block_inverted
            if {$status ne "ok" || $source != $index} {
                return [list broken "block $inst chain $index is broken" $length $inverted $flops]
            }
            incr length $block_length
            set inverted [expr {$inverted ^ $block_inverted}]
            lappend flops "$inst/scan_out\[$index\]"
            set net $conn($inst,scan_in\[$index\])
        } else {
            return [list broken "driven by $master $inst/$pin" $length $inverted $flops]
        }
    }
}

# All chains of one netlist, checked and written to the report
proc trace_level {prefix report} {
    global block_chain
    upvar #0 ${prefix}_cell cell ${prefix}_conn conn ${prefix}_ports ports ${prefix}_module module
    set chains [lindex [dict get $ports scan_out] 1]
    set faults 0
    set on_chain [dict create]
    set results {}
    puts $report "Scan chains of $module"
    puts $report [format "%-6s %-7s %-9s %-70s %s" chain length inverted "first flop .. last flop" notes]
    for {set chain 0} {$chain < $chains} {incr chain} {
        lassign [trace $prefix "scan_out\[$chain\]"] status source length inverted flops
        set note ""
        if {$status ne "ok"} {
            set note "broken: $source"
            incr faults
        } elseif {$source != $chain} {
            set note "ends at scan_in\[$source\]"
            set status broken
            incr faults
        }
        # A chain must not end on a synchronizer's first stage, whose Q
        # would then be timed to the scan_out port. Both synchronizer
        # modules name their first flop stage1.
        set last [lindex $flops 0]
        if {[regexp {\.stage1(\$|$)} $last]} {
            append note " ends on synchronizer stage $last"
            incr faults
        }
        foreach flop $flops {
            dict set on_chain $flop 1
        }
        set block_chain($module,$chain) [list $status $source $length $inverted]
        lappend results [list $chain $status $length $inverted]
        set first [lindex $flops end]
        puts $report [format "%-6d %-7d %-9s %-70s %s" $chain $length \
            [expr {$inverted ? "yes" : "no"}] "$first .. $last" [string trim $note]]
    }

    # Scan flops left out of every chain
    set unchained {}
    foreach key [array names conn *,SCD] {
        set inst [lindex [split $key ,] 0]
        if {![dict exists $on_chain $inst]} {
            lappend unchained $inst
        }
    }
    set flop_count [llength [array names conn *,SCD]]
    puts $report "$flop_count scan flops, [llength $unchained] on no chain"
    foreach inst [lsort $unchained] {
        puts $report "  not on a chain: $inst ($cell($inst))"
    }
    incr faults [llength $unchained]
    puts $report ""
    return [list $faults $results $flop_count [llength $unchained]]
}

foreach file [dict get $options -models] {
    read_ports $file
}

set report [open [dict get $options -report] w]
puts $report "Written by scripts/checks/scan_trace.tcl from [dict get $options -netlist]"
puts $report ""

set faults 0
if {[dict get $options -block] ne ""} {
    read_ports [dict get $options -block]
    read_netlist block [dict get $options -block]
    lassign [trace_level block $report] block_faults
    incr faults $block_faults
}
read_netlist top [dict get $options -netlist]
lassign [trace_level top $report] top_faults results flop_count unchained
incr faults $top_faults
close $report

# Expected lengths for the testbench, one word a chain: length in bits 15:0,
# inversion in bit 16, and bit 17 set for a chain that could not be traced.
set lengths [open [dict get $options -lengths] w]
puts $lengths "// Written by scripts/checks/scan_trace.tcl"
set summary {}
foreach result $results {
    lassign $result chain status length inverted
    set word [expr {$length | ($inverted << 16) | (($status ne "ok") << 17)}]
    puts $lengths [format %05x $word]
    lappend summary $length
}
close $lengths

set lengths_sorted [lsort -integer $summary]
puts "scan_trace: $top_module [llength $results] chains, lengths [lindex $lengths_sorted 0] to [lindex $lengths_sorted end],\
$flop_count scan flops at this level, $unchained on no chain, $faults faults"
exit [expr {$faults ? 1 : 0}]
