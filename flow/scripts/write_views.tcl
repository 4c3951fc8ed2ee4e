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
set view_lib $view_dir/${design}_$corner.lib
set model_lib $view_dir/${design}_${corner}_model.lib
file delete $view_lib
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $model_lib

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
