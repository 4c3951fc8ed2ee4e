# Global-route estimate against OpenRCX on a routed level: net capacitance and path delay

source flow/scripts/open.tcl
source scripts/checks/rc_common.tcl
set rc_dir build/checks_timing/rc
set_propagated_clock [all_clocks]

# Both sides at the slow corner, the estimate with the fit's values and the
# extraction with sign-off's capacitance factor (corner_rc.tcl). Release
# 1.3's flow keeps the platform's values, so there the check reads the
# committed fit of the same layout; release 1.4's flow estimates on its own
# input fit (rc_estimate), which the check then takes.
set rc_file scripts/checks/rc_fit_$design.tcl
if {[info exists rc_estimate]} {
    set rc_file $rc_estimate
}
if {[info exists ::env(RC_FILE)]} {
    set rc_file $::env(RC_FILE)
}
apply_fit_rc $corners $rc_file
set label [file tail $rc_file]
set session $rc_dir/${design}_[file rootname $label]

# The floor is on the extracted capacitance as OpenRCX gives it, before the
# slow corner's factor.
set cap_floor [expr {10e-15 * [dict get $corner_cap_scale slow]}]
set cap_tolerance 0.10
set cap_share 0.90
set path_count 1000
set delay_tolerance 0.05

# Data path delay from the launching clock pin or input port: the end's
# arrival less the launch point's own arrival (clock latency, or input delay).
# A port has no arrival property, so its arrival is read from the path. Path
# ends die at the next timing query, so each is read out before any property.
proc end_figures {end} {
    set start [[$end path] start_path]
    set port_arrival ""
    if {[[$start pin] is_top_level_port]} {
        set port_arrival [$start arrival]
    }
    return [list [$end slack] [launch_point $end] [get_full_name [$end pin]] [$end data_arrival_time] $port_arrival]
}

proc data_delay {figures} {
    lassign $figures slack from to arrival port_arrival
    if {$port_arrival ne ""} {
        return [expr {$arrival - $port_arrival}]
    }
    return [expr {$arrival - [get_property [timing_point $from] arrival_max_rise] * 1e-9}]
}

proc timing_point {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    return $pin
}

proc launch_point {end} {
    set pin [[[$end path] start_path] pin]
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    set clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"]
    return [get_full_name [lindex $clock_pins 0]]
}

# Extraction
read_fit_spef $rc_dir/$design.spef ${session}_extracted $corners
set extracted [record_nets $rc_dir/$design.spef]
set coupling [spef_coupling_share $rc_dir/$design.spef]
set lengths [route_lengths ${session}_lengths.txt]
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
set paths {}
foreach end $ends {
    lappend paths [end_figures $end]
}
set paths [lrange [lsort -real -index 0 $paths] 0 [expr {$path_count - 1}]]
set measured {}
foreach path $paths {
    lappend measured [list {*}[lrange $path 0 2] [data_delay $path]]
}
set paths $measured

# Estimate
set missed [estimate_complete ${session}_estimate.spef]

# A fit with a density term adds it to each net's estimate at the slow
# corner, through a scaled copy of the estimate's SPEF, so that path delays
# see it too.
set density_terms [dict get [fit_values $rc_file] density]
if {[dict size $density_terms]} {
    write_global_route_segments ${session}_segments.txt
    set density [route_density ${session}_segments.txt]
    set scene [sta::cmd_scene]
    set factors {}
    foreach net [get_nets *] {
        set name [get_full_name $net]
        set base [$net wire_capacitance $scene max]
        if {$base <= 0.0 || ![dict exists $density $name]} {
            continue
        }
        set extra 0.0
        dict for {layer value} $density_terms {
            if {[dict exists $density $name $layer]} {
                set extra [expr {$extra + 1e-12 * $value * [dict get $density $name $layer]}]
            }
        }
        dict set factors $name [expr {1.0 + [dict get $corner_cap_scale slow] * $extra / $base}]
    }
    scale_spef_caps ${session}_estimate_slow.spef ${session}_density.spef $factors
    read_spef -corner slow ${session}_density.spef
}
set estimated [record_nets ${session}_estimate_slow.spef]

# Net capacitance
set counted 0
set within 0
set errors {}
dict for {net figures} $extracted {
    set reference [lindex $figures 1]
    if {$reference <= $cap_floor} {
        continue
    }
    set estimate [lindex [dict get $estimated $net] 1]
    set error [expr {($estimate - $reference) / $reference}]
    lappend errors [list $error $net $estimate $reference]
    incr counted
    if {abs($error) <= $cap_tolerance} {
        incr within
    }
}
set errors [lsort -real -index 0 $errors]

# Path delay, the same launch point and endpoint on the estimate
set delay_errors {}
set delay_within 0
foreach path $paths {
    lassign $path slack from to reference
    set found [find_timing_paths -from [timing_point $from] -to [timing_point $to] \
        -path_delay max -scenes slow]
    if {![llength $found]} {
        lappend delay_errors [list 1.0 $from $to 0.0 $reference]
        continue
    }
    set estimate [data_delay [end_figures [lindex $found 0]]]
    set error [expr {($estimate - $reference) / $reference}]
    lappend delay_errors [list $error $from $to $estimate $reference]
    if {abs($error) <= $delay_tolerance} {
        incr delay_within
    }
}
set delay_errors [lsort -real -index 0 $delay_errors]

# Report
proc layer_total {net kind} {
    global lengths
    if {![dict exists $lengths $net $kind]} {
        return 0.0
    }
    return [tcl::mathop::+ 0.0 {*}[dict values [dict get $lengths $net $kind]]]
}
set report [open $rc_dir/correlation_${design}_[file rootname $label].rpt w]
puts $report "Estimate (global route, $label) against OpenRCX ($design.spef), $design, slow corner"
puts $report "\nNets above 10 fF, by error of the estimate, ends of the distribution, with the"
puts $report "length of the global and detailed routes and the coupling share of the extraction:"
foreach entry [concat [lrange $errors 0 9] [lrange $errors end-9 end]] {
    lassign $entry error net estimate reference
    puts $report [format "  %+7.1f%%  %8.2f fF est  %8.2f fF rcx  %7.1f um global  %7.1f um detailed  %3.0f%% coupling  %s" \
        [expr {100 * $error}] [expr {$estimate * 1e15}] [expr {$reference * 1e15}] \
        [layer_total $net global] [layer_total $net detailed] \
        [expr {[dict exists $coupling $net] ? 100 * [dict get $coupling $net] : 0.0}] $net]
}
puts $report "\nNets whose restored global routes missed pins, before and after the global routes were built again:"
dict for {net figures} $missed {
    lassign $figures first pins
    set reference [expr {[dict exists $extracted $net] ? [lindex [dict get $extracted $net] 1] : 0.0}]
    set final [lindex [dict get $estimated $net] 1]
    puts $report [format "  %8.2f fF est first  %8.2f fF est  %8.2f fF rcx  %s (%s)" [expr {$first * 1e15}] \
        [expr {$final * 1e15}] [expr {$reference * 1e15}] $net [join $pins ", "]]
}
puts $report "\nWorst paths, by error of the estimated data path delay, ends of the distribution:"
foreach entry [concat [lrange $delay_errors 0 9] [lrange $delay_errors end-9 end]] {
    lassign $entry error from to estimate reference
    puts $report [format "  %+6.2f%%  %7.3f ns est  %7.3f ns rcx  %s -> %s" [expr {100 * $error}] \
        [expr {$estimate * 1e9}] [expr {$reference * 1e9}] $from $to]
}
close $report

proc middle {values} {
    return [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
}
set cap_verdict [expr {$counted > 0 && $within >= $cap_share * $counted ? "PASS" : "FAIL"}]
set delay_verdict [expr {[llength $paths] == $path_count && $delay_within == $path_count ? "PASS" : "FAIL"}]
set cap_median [expr {[llength $errors] ? 100 * [middle [lsearch -all -inline -index 0 -subindices $errors *]] : 0.0}]
set delay_low [expr {[llength $delay_errors] ? 100 * [lindex $delay_errors 0 0] : 0.0}]
set delay_high [expr {[llength $delay_errors] ? 100 * [lindex $delay_errors end 0] : 0.0}]
puts [format "rc_correlation capacitance (%s): %s %d of %d nets above 10 fF within 10%% (%.1f%%, bar 90%%), median error %+.1f%%" \
    $label $cap_verdict $within $counted [expr {$counted ? 100.0 * $within / $counted : 0.0}] $cap_median]
set missed_large 0
dict for {net figures} $missed {
    if {[dict exists $extracted $net] && [lindex [dict get $extracted $net] 1] > $cap_floor} {
        incr missed_large
    }
}
puts [format "rc_correlation routes (%s): %d nets whose restored routes missed pins (%d above 10 fF); every global route built again" \
    $label [dict size $missed] $missed_large]
set spread [lsearch -all -inline -index 0 -subindices $errors *]
if {[llength $spread]} {
    puts [format "rc_correlation spread (%s): net errors %+.1f%% to %+.1f%%, 5th to 95th percentile %+.1f%% to %+.1f%%" $label \
    [expr {100 * [lindex $spread 0]}] [expr {100 * [lindex $spread end]}] \
    [expr {100 * [lindex $spread [expr {int(0.05 * [llength $spread])}]]}] \
    [expr {100 * [lindex $spread [expr {int(0.95 * [llength $spread]) - 1}]]}]]
}
puts [format "rc_correlation path delay (%s): %s %d of %d worst paths within 5%%, errors %+.2f%% to %+.2f%%" \
    $label $delay_verdict $delay_within [llength $paths] $delay_low $delay_high]
exit [expr {$cap_verdict ne "PASS" || $delay_verdict ne "PASS"}]
