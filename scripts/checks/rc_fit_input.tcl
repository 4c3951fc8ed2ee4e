#!/usr/bin/env tclsh
# RC fit that the flow reads against the fit measured on the routed database, one level

set level [lindex $argv 0]
set check "rc_fit_input $level"
source scripts/checks/release_targets.tcl

set tolerance [numbers RC_FIT_TOLERANCE_PCT 1]

# Every value of a fit by name, such as "Metal3 capacitance" or "Via2 resistance"
proc fit_values {path} {
    set reader [interp create -safe]
    if {[catch {$reader eval [read_file $path]} message]} {
        stop "$path: $message"
    }
    set values {}
    foreach {name kind} {rc_layers layer rc_vias via rc_wire wire} {
        if {[catch {$reader eval [list set $name]} entries] || [catch {dict size $entries}]} {
            stop "$path sets no $name"
        }
        dict for {item figures} $entries {
            if {$kind eq "via"} {
                set pairs [list resistance $figures]
            } else {
                set pairs [list resistance [lindex $figures 0] capacitance [lindex $figures 1]]
                if {[llength $figures] != 2} {
                    stop "$path: $name $item holds '$figures'"
                }
            }
            foreach {quantity value} $pairs {
                if {![string is double -strict $value]} {
                    stop "$path: $name $item holds '$figures'"
                }
                dict set values "$item $quantity" $value
            }
        }
    }
    interp delete $reader
    return $values
}

set input_path [setting RC_FIT_INPUT_FILE]
set measured_path [setting RC_FIT_MEASURED_FILE]
set input [fit_values $input_path]
set measured [fit_values $measured_path]

set off {}
set worst 0.0
set worst_name ""
foreach name [lsort -unique [concat [dict keys $input] [dict keys $measured]]] {
    if {![dict exists $measured $name]} {
        lappend off "$name only in the input"
        continue
    }
    if {![dict exists $input $name]} {
        lappend off "$name only in the measured fit"
        continue
    }
    set reference [dict get $input $name]
    set value [dict get $measured $name]
    if {$reference == 0} {
        set difference [expr {$value == 0 ? 0.0 : Inf}]
    } else {
        set difference [expr {100.0 * ($value - $reference) / abs($reference)}]
    }
    if {abs($difference) >= abs($worst)} {
        set worst $difference
        set worst_name $name
    }
    if {abs($difference) > $tolerance} {
        lappend off [format "%s %+.2f%%" $name $difference]
    }
}

set compared [llength [dict keys $input]]
if {[llength $off]} {
    verdict $check 0 "[llength $off] of $compared values off by more than $tolerance%: [join $off {, }] ($measured_path against $input_path)"
} else {
    verdict $check 1 [format "%d values within %s%%, largest %+.2f%% (%s), %s against %s" \
        $compared $tolerance $worst $worst_name $measured_path $input_path]
}

exit $failed
