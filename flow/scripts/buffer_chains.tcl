# Buffer chains
# repair_timing can string dozens of rebuffer cells in series on one path
# (3.8 ns on the first track run, 3.4 ns after the first clock tree). Every
# rebuffer that only feeds another is taken out, and the paths are repaired
# again without new buffers.
proc remove_buffer_chains {margin} {
    set block [ord::get_db_block]
    set chained {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set driver_net [[$inst findITerm A] getNet]
        foreach iterm [$driver_net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match rebuffer* [$driver getName]] &&
                [llength [$driver_net getITerms]] == 2} {
                lappend chained [$driver getName]
            }
        }
    }
    puts "[llength $chained] chained rebuffer cells removed"
    if {[llength $chained]} {
        remove_buffers {*}[lsort -unique $chained]
        repair_timing -setup -setup_margin $margin -skip_last_gasp \
            -sequence unbuffer,sizeup,swap,clone,split
    }
}
