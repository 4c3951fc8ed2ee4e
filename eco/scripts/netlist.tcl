# Functional ECO, netlist: the changed registers' new cones into the released database

set design $::env(DESIGN)
set build_dir build/$design
read_db $::env(ECO_START)
source $build_dir/eco_cones.tcl
set db [ord::get_db]
set block [ord::get_db_block]

if {[llength $eco_registers_added] || [llength $eco_registers_removed]} {
    error "ECO netlist: registers added ($eco_registers_added) or removed ($eco_registers_removed) need scan and clock tree work that this stage does not do"
}

# Names from the netlist carry plain brackets, the database's are escaped.
proc db_name {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "ECO netlist: no instance $name in the database"
    }
    return $inst
}

# Combinational cells of the database that feed a net, back to registers,
# macros, ties and ports
proc fanin_cone {nets} {
    set cone [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[dict exists $cone [$inst getName]] || [$master isSequential] || [$master isBlock] ||
                    [string match "sg13g2_tie*" [$master getName]]} {
                continue
            }
            dict set cone [$inst getName] $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return $cone
}

# Old cones, then the changed pins set free
set root_nets {}
foreach entry $eco_registers_changed {
    lassign $entry name pins
    set inst [find_inst $name]
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        lappend root_nets [$iterm getNet]
        $iterm disconnect
    }
}
set old_cone [fanin_cone $root_nets]
set root_net_names [lmap net $root_nets {$net getName}]
puts "ECO netlist: [llength $eco_registers_changed] registers changed, old cones hold [dict size $old_cone] cells"

# New cells and their output nets
set added 0
foreach entry $eco_cone_cells {
    lassign $entry cell master_name outputs
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO netlist: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master eco_[string trim $cell _]]
    foreach pin $outputs {
        set net [odb::dbNet_create $block eco_[string trim $cell _]_$pin]
        [$inst findITerm $pin] connect $net
    }
    incr added
}

proc reference_net {reference} {
    set block [ord::get_db_block]
    switch [lindex $reference 0] {
        cell {
            lassign $reference kind cell pin
            set net [$block findNet eco_[string trim $cell _]_$pin]
        }
        pin {
            lassign $reference kind name pin
            set net [[find_inst $name] findITerm $pin]
            set net [$net getNet]
        }
        port {
            set bterm [$block findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL"} {
                error "ECO netlist: no port [lindex $reference 1]"
            }
            set net [$bterm getNet]
        }
        default {
            error "ECO netlist: leaf $reference is not supported"
        }
    }
    if {$net eq "NULL"} {
        error "ECO netlist: $reference has no net in the database"
    }
    return $net
}

foreach entry $eco_cone_cells {
    lassign $entry cell master_name outputs connections
    set inst [$block findInst eco_[string trim $cell _]]
    foreach connection $connections {
        lassign $connection pin reference
        [$inst findITerm $pin] connect [reference_net $reference]
    }
}
foreach entry $eco_cone_roots {
    lassign $entry name pin reference
    [[find_inst $name] findITerm $pin] connect [reference_net $reference]
}

# Every net that gains or loses a pin is routed again.
set touched_nets [dict create]
foreach inst [$block getInsts] {
    if {[string match "eco_*" [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                dict set touched_nets [[$iterm getNet] getName] 1
            }
        }
    }
}

# Sweep: old cone cells that drive nothing, until none is left
set removed 0
set removed_names {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    dict for {name inst} $old_cone {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$loads == 0} {
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    dict set touched_nets [[$iterm getNet] getName] 1
                }
            }
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            dict unset old_cone $name
            lappend removed_names $name
            incr removed
            set sweeping 1
        }
    }
}
foreach name $root_net_names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# A released net that now drives more loads than the Liberty's fanout limit
# of 8 hands the new cells' loads to a buffer of its own, and released loads
# too where the buffer would be one load over. Repair later leaves released
# nets alone.
set max_fanout 8
set fanout_buffers {}
set buffer_master [$db findMaster sg13g2_buf_2]
foreach name [lsort [dict keys $touched_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [string match "eco_*" $name]} {
        continue
    }
    set released_loads {}
    set eco_loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match "eco_*" [[$iterm getInst] getName]]} {
            lappend eco_loads $iterm
        } else {
            lappend released_loads $iterm
        }
    }
    if {[llength $released_loads] + [llength $eco_loads] <= $max_fanout || ![llength $eco_loads]} {
        continue
    }
    set moved $eco_loads
    while {[llength $released_loads] + 1 > $max_fanout} {
        lappend moved [lindex $released_loads end]
        set released_loads [lrange $released_loads 0 end-1]
    }
    set buffer_name eco_fanout_[llength $fanout_buffers]
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    set buffered [odb::dbNet_create $block ${buffer_name}_X]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $buffered
    }
    dict set touched_nets ${buffer_name}_X 1
    lappend fanout_buffers $buffer_name
    incr added
}
puts "ECO netlist: [llength $fanout_buffers] fanout buffers on released nets"

# Each new cell starts at the mean of the pins that it connects to, from
# the unchanged cells' places, in the order that the cone is built.
set pending [dict create]
foreach entry $eco_cone_cells {
    dict set pending eco_[string trim [lindex $entry 0] _] 1
}
foreach name $fanout_buffers {
    dict set pending $name 1
}
for {set round 0} {[dict size $pending] && $round < 50} {incr round} {
    dict for {name unused} $pending {
        set inst [$block findInst $name]
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || [dict exists $pending [$other_inst getName]]} {
                    continue
                }
                lassign [$other_inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            dict unset pending $name
        }
    }
}
if {[dict size $pending]} {
    error "ECO netlist: no place found for [dict keys $pending]"
}

set channel [open $build_dir/reports/eco_netlist.txt w]
puts $channel "added [lsort [concat [lmap entry $eco_cone_cells {string cat eco_[string trim [lindex $entry 0] _]}] $fanout_buffers]]"
puts $channel "removed [lsort $removed_names]"
close $channel
set channel [open $build_dir/reports/eco_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $channel $name
    }
}
close $channel
puts "ECO netlist: $added cells added, $removed removed"
write_db $build_dir/eco_1_netlist.odb
