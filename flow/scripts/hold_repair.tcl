# Hold repair
# A level whose settings set hold_delay_cells repairs hold with the kit's
# delay cells as well as buffers. The set-up keeps delay cells for hold
# repair only, so they are barred again as soon as the repair is done.
proc repair_hold {args} {
    set with_delay_cells [expr {[info exists ::hold_delay_cells] && $::hold_delay_cells}]
    if {$with_delay_cells} {
        unset_dont_use [read_list build/tech/hold_cells.txt]
    }
    repair_timing -hold {*}$args
    if {$with_delay_cells} {
        set_dont_use [read_list build/tech/dont_use_repair.txt]
    }
}
