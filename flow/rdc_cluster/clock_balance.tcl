# Balance of the capture engine's clock branch
# The capture engine's clock gate opens a branch of its own, and the tree
# builder balances that branch against its own sinks (the capture SRAMs and
# the engine's registers), not against the rest of the top, whose registers
# wait behind delay buffers for the tracks' 2.2 ns of view latency. In run C2
# the engine's registers, which feed the SRAMs' inputs, arrived 1.22 ns before
# the mean of the top's port registers (bar 0.5 ns). After the stock tree,
# buffers go in front of the gate's clock pin, one at a time, until the
# engine's registers arrive within balance_tolerance of the others' mean.

set balance_gate u_capture_engine.u_clock_gate.u_cell
set balance_group u_capture_engine.*
set balance_tolerance 0.10
set balance_max_buffers 24

proc register_clock_arrivals {} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/CLK"]
        if {$pin eq ""} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] name] ne "clk"} {
            continue
        }
        dict set arrivals [$inst getName] [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

proc branch_offset {} {
    global balance_group
    set inside {}
    set outside {}
    dict for {name arrival} [register_clock_arrivals] {
        if {[string match $balance_group $name]} {
            lappend inside $arrival
        } else {
            lappend outside $arrival
        }
    }
    if {![llength $inside] || ![llength $outside]} {
        error "capture branch balance: no registers found inside or outside $balance_group"
    }
    set mean_inside [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]
    set mean_outside [expr {[tcl::mathop::+ {*}$outside] / [llength $outside]}]
    return [list [expr {$mean_outside - $mean_inside}] $mean_inside $mean_outside]
}

proc balance_capture_branch {} {
    global balance_gate balance_tolerance balance_max_buffers cts_root_buffer
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set gate [[ord::get_db_block] findInst $balance_gate]
    if {$gate eq "NULL"} {
        error "capture branch balance: $balance_gate is not in the design"
    }
    set clock_pin "$balance_gate/CLK"
    set added 0
    while 1 {
        lassign [branch_offset] offset inside outside
        puts [format "capture branch: registers at %.3f ns, others at %.3f ns (slow), %d buffers added" \
            $inside $outside $added]
        if {$offset <= $balance_tolerance || $added >= $balance_max_buffers} {
            break
        }
        set location [$gate getLocation]
        insert_buffer -buffer_cell $cts_root_buffer -load_pins [get_pins $clock_pin] \
            -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
            -buffer_name capture_branch_delay -net_name capture_branch_clock
        incr added
        estimate_parasitics -placement
    }
    if {$offset > $balance_tolerance} {
        error [format "capture branch still %.3f ns early after %d buffers" $offset $added]
    }
}

source flow/scripts/clock_repair.tcl
