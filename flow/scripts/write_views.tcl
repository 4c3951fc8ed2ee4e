# Abstract and timing view of a block, one corner to a session
# With both corners loaded, the fast view gets the slow clock-to-output.

source flow/scripts/open.tcl
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
if {[info exists ::env(VIEW_DIR)]} {
    set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir

# The routed block is timed on its extracted parasitics and its built tree.
if {$::env(STAGE_INPUT) eq "final.odb"} {
    set_propagated_clock [all_clocks]
    read_corner_spef $build_dir/final.spef $corners
} else {
    estimate_parasitics -placement
}
# The clock arrives at the block's pin with the top's slew, not an ideal edge:
# at the fast corner of run C8 that slew, 0.126 ns at u_track0, made the
# track's first clock buffer 0.043 ns slower in flat timing than in the view.
if {[info exists view_clock_transition]} {
    dict for {port slews} $view_clock_transition {
        set_input_transition [dict get $slews $corner] [get_ports $port]
    }
}
set view_lib $view_dir/${design}_$corner.lib
set model_lib $view_dir/${design}_${corner}_model.lib
file delete $view_lib
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $model_lib

# Input constraints
# write_timing_model writes nominal values, and the reader derates a view's
# delay arcs as cell delays (clock to output) but never its setup and hold
# constraints. The track's own derates on its clock tree and on its input
# logic are then lost: at the fast corner the view's hold on the register bus
# read 0.751 ns (rise), where the same session's own check with its 5% derates
# gives 0.820, and flat timing found the crossing 0.095 ns tighter than the
# top did (run C8). So each input's constraint is measured here from its own
# path ends, on this session's derates and parasitics: hold as the capture
# clock's late latency plus the hold time less the early data delay, setup as
# the late data delay plus the setup time less the early latency, the worst
# endpoint and edge of each pin. The view keeps the larger of the model's value
# and the measured one.
proc measured_constraints {} {
    set found {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        foreach {side check} {min hold max setup} {
            set ends [find_timing_paths -from $port -path_delay $side \
                -group_path_count 100000 -endpoint_path_count 1]
            foreach end $ends {
                if {![$end is_check] && ![$end is_gated_clock]} {
                    continue
                }
                if {[$end target_clk] eq "NULL"} {
                    continue
                }
                set clock [get_name [$end target_clk]]
                set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                set latency [$end target_clk_delay]
                set margin [$end margin]
                if {$check eq "hold"} {
                    set value [expr {($latency + $margin - $delay) * 1e9}]
                } else {
                    set value [expr {($delay + $margin - $latency) * 1e9}]
                }
                set key [list $name $clock $check]
                if {![dict exists $found $key] || $value > [dict get $found $key]} {
                    dict set found $key $value
                }
            }
        }
    }
    return $found
}
set constraints [measured_constraints]
set clock_of {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict lappend clock_of [get_full_name $source] [get_name $clock]
    }
}

set channel [open $model_lib r]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set related ""
set check ""
set rewritten {}
set raised 0
set kept 0
set unmeasured {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set check ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set check ""
        set related ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line -> check]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> other]} {
        set check ""
        if {[regexp {^(setup|hold|recovery|removal)} $other]} {
            error "$model_lib: $pin has a $other constraint, which this script does not measure"
        }
    } elseif {$check ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head old tail]} {
        if {![string is double -strict $old]} {
            error "$model_lib: $check constraint of $pin is a table ($old), not a scalar"
        }
        if {![dict exists $clock_of $related] || [llength [dict get $clock_of $related]] != 1} {
            error "$model_lib: $check constraint of $pin is related to $related, which is not the port of one clock"
        }
        set clock [dict get $clock_of $related]
        if {![dict exists $constraints [list $pin $clock $check]]} {
            # No register check ends there: the port's paths end at a
            # set_max_delay (the resets), whose bound the model keeps.
            lappend unmeasured "$pin $check"
            lappend rewritten $line
            continue
        }
        set measured [dict get $constraints [list $pin $clock $check]]
        if {$measured > $old} {
            set line "$head[format %.5f $measured]$tail"
            incr raised
        } else {
            incr kept
        }
    }
    lappend rewritten $line
}
if {$raised + $kept == 0 && [dict size $constraints]} {
    error "$model_lib: no setup or hold constraint found to check"
}
puts "input constraints: $raised raised to the measured value, $kept kept, [llength $unmeasured] without a register check kept as written: [lsort -unique $unmeasured]"
set channel [open $model_lib w]
puts -nonewline $channel [join $rewritten "\n"]
close $channel

# Register arrivals
# Flat timing counts the cluster's port budgets from the mean clock arrival at
# every register and SRAM, the tracks' own among them. The top's flow cannot
# see inside a track, so the view carries, for each clock, the number of the
# block's clocked pins and their mean latency from the block's clock port at
# this corner (scripts in flow/scripts/port_shift.tcl read it).
set channel [open $view_dir/${design}_${corner}_arrival.txt w]
puts $channel "# clock clocked_pins mean_latency_ns, at corner $corner (written by flow/scripts/write_views.tcl)"
dict for {clock pins} [::clock_arrival::latencies {}] {
    set sum 0.0
    dict for {pin corners} $pins {
        set sum [expr {$sum + [dict get $corners $corner]}]
    }
    puts $channel [format "%s %d %.5f" $clock [dict size $pins] [expr {$sum / [dict size $pins] * 1e9}]]
}
close $channel

# Clock tree paths
# write_timing_model picks the earliest and latest sink of a clock by its
# whole latency, which at a track's clk pin includes the track view's own
# clock tree path, and then writes the pin arrival alone. At the top that put
# the maximum rise below the minimum, so every clock tree path is written
# again from the tool's latency report with the internal latency added. The
# view has no derates, so they are taken off for the report.
unset_timing_derate

# {clock_edge sink_edge min|max} -> latency without source latency
proc clock_tree_paths {clock} {
    sta::redirect_string_begin
    report_clock_latency -clocks [get_clocks $clock] -include_internal_latency -digits 5
    set report [sta::redirect_string_end]
    set number {-?[0-9]+\.[0-9]+}
    set paths {}
    set edges {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s*$} $line] || [regexp {^(Clock \S+|\s+min\s+max|-+)$} $line]
            || [regexp "^\\s*$number\\s+$number internal clock latency\$" $line]
            || [regexp "^\\s*$number\\s+skew\$" $line]
            || [regexp "^\\s*$number\\s+network latency \\S+\$" $line]} {
            continue
        }
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> clock_edge sink_edge]} {
            set edges [list $clock_edge $sink_edge]
        } elseif {[regexp "^\\s*($number)\\s+($number) source latency\$" $line -> source_min source_max]} {
        } elseif {[regexp "^\\s*($number)\\s+($number) latency\$" $line -> latency_min latency_max]
                  && [llength $edges] && [info exists source_min]} {
            dict set paths {*}$edges min [expr {$latency_min - $source_min}]
            dict set paths {*}$edges max [expr {$latency_max - $source_max}]
            unset source_min source_max
        } else {
            error "clock tree paths of $clock: unexpected line in the latency report: $line"
        }
    }
    if {![dict size $paths]} {
        error "clock tree paths of $clock: no latency in the report"
    }
    return $paths
}

# Clock ports with one clock, as the view gives them
set port_clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict lappend port_clocks [get_full_name $source] [get_name $clock]
    }
}
set port_paths {}
dict for {port clocks} $port_clocks {
    if {[llength $clocks] == 1} {
        dict set port_paths $port [clock_tree_paths [lindex $clocks 0]]
    }
}

# The view's values are replaced in place, every one of them or none.
set channel [open $model_lib r]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set sense ""
set path_type ""
set rewritten {}
set replaced 0
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set sense ""
        set path_type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set sense ""
        set path_type ""
    } elseif {[regexp {^\s*timing_sense : (\w+);} $line -> sense]} {
    } elseif {[regexp {^\s*timing_type : (min|max)_clock_tree_path;} $line -> path_type]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> sink_edge]} {
    } elseif {$path_type ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head old tail]} {
        if {![dict exists $port_paths $pin]} {
            error "$model_lib: clock tree path on $pin, which has no clock of its own"
        }
        set clock_edge $sink_edge
        if {$sense eq "negative_unate"} {
            set clock_edge [expr {$sink_edge eq "rise" ? "fall" : "rise"}]
        }
        if {![dict exists $port_paths $pin $clock_edge $sink_edge $path_type]} {
            error "$model_lib: no latency of $pin $clock_edge to $sink_edge ($path_type)"
        }
        set new [format %.5f [dict get $port_paths $pin $clock_edge $sink_edge $path_type]]
        puts "clock tree path $pin $clock_edge to $sink_edge $path_type: $old written as $new"
        set line "$head$new$tail"
        incr replaced
    }
    lappend rewritten $line
}
if {$replaced == 0 && [dict size $port_paths]} {
    error "$model_lib: no clock tree path found to rewrite"
}
set channel [open $view_lib w]
puts -nonewline $channel [join $rewritten "\n"]
close $channel
file delete $model_lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
