#!/usr/bin/env tclsh
# Clock targets from the flat clock report, with sign-off's own clock figures beside

set check clock_targets
source scripts/checks/release_targets.tcl

set report_dir [setting CLOCK_REPORT_DIR]
set spread_bound [numbers CLOCK_SPREAD_BOUND 1]
set latest_bound [numbers CLOCK_LATEST_BOUND 1]
set top_spread_bound [numbers CLOCK_TOP_SPREAD_BOUND 1]
lassign [numbers R13_CLOCK_SPREAD 2] spread_reference(slow) spread_reference(fast)
lassign [numbers R13_CLOCK_LATEST 2] latest_reference(slow) latest_reference(fast)
lassign [numbers R13_CLOCK_TOP_SPREAD 2] top_spread_reference(slow) top_spread_reference(fast)

# Every register and SRAM clock pin of both levels, and the top's registers
# alone. Only the slow corner has bounds.
foreach corner {slow fast} {
    set path $report_dir/flat_func_$corner.rpt
    lassign [clock_rows $path] arrivals slews
    if {$corner ne "slow"} {
        set spread_bound ""
        set latest_bound ""
        set top_spread_bound ""
    }

    lassign [clock_row $arrivals "clk registers and macros" $path] pins low high spread
    judge "clock_spread $corner" $spread " ns" $spread_bound $spread_reference($corner) \
        ", $low to $high ns over $pins register and SRAM clock pins"
    judge "clock_latest $corner" $high " ns" $latest_bound $latest_reference($corner)

    lassign [clock_row $arrivals "clk top registers" $path] pins low high spread
    judge "clock_top_spread $corner" $spread " ns" $top_spread_bound $top_spread_reference($corner) \
        ", $low to $high ns over the top's $pins registers"
}

# Slew at the registers' clock pins by level, and at each track's clk pin as
# the top's own database times it
set pin_report $report_dir/rdc_cluster.rpt
set pin_source [clock_source $pin_report]
lassign [clock_rows $pin_report] arrivals pin_slews
foreach corner {slow fast} {
    set path $report_dir/flat_func_$corner.rpt
    lassign [clock_rows $path] arrivals slews
    foreach group {all top u_track0 u_track1 u_track2 u_track3} {
        lassign [clock_row $slews "clk $group registers" $path] pins low high
        judge "clock_slew $corner $group registers" "$low to $high" " ns" "" "" " over $pins pins"
    }
    foreach instance {u_track0 u_track1 u_track2 u_track3} {
        set slew [lindex [clock_row $pin_slews "clk $corner $instance/clk" $pin_report] 2]
        judge "clock_slew $corner $instance/clk" $slew " ns" "" "" " at the pin, $pin_source"
    }
}

# Sign-off's figures: mean arrival at the top's registers without derate, and skew
set report [signoff_figures [setting TOP_SIGNOFF] rdc_cluster]
lassign [numbers R13_SIGNOFF_CLOCK_ARRIVAL 2] arrival_reference(slow) arrival_reference(fast)
foreach corner {slow fast} name {clock_arrival_clk_func_slow_1p08V_125C_ns clock_arrival_clk_func_fast_1p32V_m40C_ns} {
    judge "signoff_clock_arrival $corner" [format %.3f [figure $report $name]] " ns" "" $arrival_reference($corner) \
        ", $name of [lindex $report 0]"
}
judge signoff_clock_skew [format %.3f [figure $report clock_skew_ns]] " ns" "" [numbers R13_SIGNOFF_CLOCK_SKEW 1] \
    ", clock_skew_ns of [lindex $report 0]"

exit $failed
