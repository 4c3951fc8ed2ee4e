# Clock distribution of release 1.4
#
# clk enters on the west edge at the channel between tracks 1 and 2. A root
# buffer in the west strip drives the trunk along that channel on Metal5 to
# the east column, where it splits. The track spine, a binary tree of
# buffers on TopMetal1, reaches the four tracks' clk pins over equal wire, so
# each track gets the same arrival and slew. The top's own registers, clock
# gates and capture SRAMs get the stock tree below their own root buffer,
# and a chain of buffers ahead of that root delays them by the tracks'
# internal insertion, so that the registers of both levels are clocked
# together.

set block [ord::get_db_block]
set block_dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spine_master [[ord::get_db] findMaster $spine_buffer]

proc clock_buffer {name x y {master ""}} {
    global block spine_master
    if {$master eq ""} {
        set master $spine_master
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - round(1.89 * $block_dbu)}]
set root_x [expr {[$core xMin] + round(2.0 * $block_dbu)}]
set spine_x [expr {[$core xMax] - round(($east_column - 10.0) * $block_dbu)}]

# Track clock pins, north to south, held aside while the top's tree is built
set track_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $track_master} {
        lassign [$iterm getAvgXY] found x y
        lappend track_pins [list $y [$iterm getInst] [[$iterm getMTerm] getName]]
    }
}
set track_pins [lsort -integer -decreasing -index 0 $track_pins]
if {[llength $track_pins] != 4} {
    error "clock plan: [llength $track_pins] track clock pins on $clock_net, 4 expected"
}
foreach entry $track_pins {
    lassign $entry y inst pin
    [$inst findITerm $pin] disconnect
}

# Root, trunk and the root of the top's own tree
set root [clock_buffer clock_trunk_root $root_x $trunk_y]
set top_root [clock_buffer clock_top_root $spine_x $trunk_y]
set trunk_net [clock_net clock_trunk]
set top_net [clock_net clock_top]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $top_net
}
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $trunk_net
[$top_root findITerm A] connect $trunk_net
[$top_root findITerm X] connect $top_net
# The trunk is sized by plan and carries no repeaters.
set_dont_touch [get_nets clock_trunk]

# Track spine: centre buffer at the trunk's end, one branch buffer between
# the pins of tracks 0 and 1 and one between tracks 2 and 3, each pin on its
# branch at the same distance, and a tap beside each pin
proc build_track_spine {} {
    global track_pins spine_x trunk_y trunk_net track_tap_buffer
    set tap_master [[ord::get_db] findMaster $track_tap_buffer]
    set centre [clock_buffer clock_spine_centre $spine_x $trunk_y]
    set spine_net [clock_net clock_spine]
    unset_dont_touch [get_nets clock_trunk]
    [$centre findITerm A] connect $trunk_net
    set_dont_touch [get_nets clock_trunk]
    [$centre findITerm X] connect $spine_net
    set designed [list clock_spine]
    set held [list clock_trunk_root clock_spine_centre]
    foreach side {north south} first {0 2} {
        set pair [lrange $track_pins $first [expr {$first + 1}]]
        set y [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
        set branch [clock_buffer clock_branch_$side $spine_x $y]
        set branch_net [clock_net clock_spine_$side]
        [$branch findITerm A] connect $spine_net
        [$branch findITerm X] connect $branch_net
        lappend designed clock_spine_$side
        lappend held clock_branch_$side
        foreach entry $pair {
            lassign $entry pin_y inst pin
            set name [$inst getName]
            set tap [clock_buffer clock_tap_$name $spine_x [expr {$pin_y - round(1.89 * [$::block getDbUnitsPerMicron])}] $tap_master]
            set tap_net [clock_net clock_pin_$name]
            [$tap findITerm A] connect $branch_net
            [$tap findITerm X] connect $tap_net
            [$inst findITerm $pin] connect $tap_net
            lappend designed clock_pin_$name
            lappend held clock_tap_$name
        }
    }
    detailed_placement -max_displacement {3000 200}
    foreach name $held {
        [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    }
    foreach entry $track_pins {
        lassign $entry y inst pin
        puts [format "track spine: %s/%s on %s" [$inst getName] $pin [[[$inst findITerm $pin] getNet] getName]]
    }
    return $designed
}

# Mean late arrival in ns at the slow corner over the tracks' registers: each
# track's clk pin plus its view's mean latency, which the view gives without
# the 5% late derate that the top's arrivals carry
proc track_register_mean {} {
    global track_pins track_master
    set total 0.0
    foreach entry $track_pins {
        lassign $entry y inst pin
        set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
        set total [expr {$total + $arrival + 1.05 * [block_mean_latency $track_master slow]}]
    }
    return [expr {$total / [llength $track_pins]}]
}

proc top_register_mean {} {
    set arrivals [dict values [register_clock_arrivals]]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Buffers ahead of the later side's root (the top's tree or the track
# spine) until the top's registers meet the tracks' at the slow corner
proc balance_top_against_tracks {} {
    global spine_buffer spine_balance_tolerance spine_balance_max_buffers spine_x trunk_y
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set added 0
    while 1 {
        set tracks [track_register_mean]
        set top [top_register_mean]
        puts [format "spine balance: top's registers at %.3f ns, tracks' registers at %.3f ns (slow), %d buffers added" \
            $top $tracks $added]
        if {abs($top - $tracks) <= $spine_balance_tolerance || $added >= $spine_balance_max_buffers} {
            break
        }
        if {$top < $tracks} {
            set root clock_top_root
        } else {
            set root clock_spine_centre
        }
        # The trunk is held from repair, which also refuses the insertion.
        set feed [get_nets -of_objects [get_pins $root/A]]
        unset_dont_touch $feed
        insert_buffer -buffer_cell $spine_buffer -load_pins [get_pins $root/A] \
            -location [list [expr {$spine_x / 1000.0}] [expr {$trunk_y / 1000.0}]] \
            -buffer_name ${root}_delay -net_name ${root}_delay
        set_dont_touch $feed
        incr added
        estimate_parasitics -placement
    }
    if {abs($top - $tracks) > $spine_balance_tolerance} {
        error [format "top's registers still %.3f ns off the tracks' after %d buffers" [expr {$top - $tracks}] $added]
    }
}

# Capture SRAMs, which the tree builder clocks ahead of the registers
proc balance_macro_clock_pins {master pin tolerance max_buffers} {
    global spine_buffer
    set top [top_register_mean]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set name [$inst getName]/$pin
        set added 0
        while 1 {
            set arrival [get_property [get_pins $name] arrival_max_rise]
            if {$arrival >= $top - $tolerance || $added >= $max_buffers} {
                break
            }
            set location [$inst getLocation]
            insert_buffer -buffer_cell $spine_buffer -load_pins [get_pins $name] \
                -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
                -buffer_name macro_clock_delay -net_name macro_clock_delay
            incr added
            estimate_parasitics -placement
        }
        puts [format "macro clock: %s at %.3f ns against the top's mean %.3f ns, %d buffers added" $name $arrival $top $added]
    }
}

# Clock gates at their sinks
# Placement puts a gate where its enable logic pulls it. The capture engine's
# gate stood about 600 um from its registers in the first run of release 1.4,
# and its drive-1 output reached the subtree's first buffer at 0.67 ns of
# slew, which put that branch 0.4 ns off its balance once extracted. Each
# gate goes to the centre of its sinks, where the tree builder starts its
# subtree.
set gate_masters [read_list build/tech/clock_gates.txt]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $gate_masters} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            set location [[$iterm getInst] getLocation]
            incr x [lindex $location 0]
            incr y [lindex $location 1]
            incr count
        }
    }
    if {!$count} {
        continue
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    lassign [$inst getLocation] gate_x gate_y
    if {abs($x - $gate_x) + abs($y - $gate_y) > round(30.0 * $block_dbu)} {
        $inst setLocation $x $y
        incr moved
    }
}
puts "clock gates moved to their sinks: $moved"

detailed_placement -max_displacement {3000 200}
foreach inst [list $root $top_root] {
    $inst setPlacementStatus FIRM
}
puts [format "clock trunk at y %.2f um, root %s, top's root %s" [expr {$trunk_y / double($block_dbu)}] \
    [$root getLocation] [$top_root getLocation]]

# After the stock tree: far registers, fanout, the track spine, the capture
# branch and the capture SRAMs, and last the balance of the top's registers
# against the tracks'. A leaf can still reach a register that placement drew
# away from its cluster, so registers more than twice the builder's buffer
# spacing from their driver get repeaters. All of it runs inside the tree
# step, wrapped here, so that the stage's repair sees the finished tree. The
# trunk and spine are held from repair while they are built, and released
# afterwards, since the guard diodes of global route join the track pins'
# nets.
source flow/rdc_cluster/clock_balance.tcl
rename clock_tree_synthesis stock_clock_tree_synthesis
proc clock_tree_synthesis {args} {
    global capture_ram_master sram_early_tolerance cts_buffer_distance
    stock_clock_tree_synthesis {*}$args
    repeat_long_clock_nets [expr {2.0 * $cts_buffer_distance}]
    split_clock_fanout 8
    set designed [build_track_spine]
    balance_capture_branch
    balance_macro_clock_pins $capture_ram_master A_CLK $sram_early_tolerance 12
    balance_top_against_tracks
    foreach net [concat clock_trunk $designed] {
        unset_dont_touch [get_nets $net]
    }
}
