# Functional ECO, netlist: the changed registers' new cones into the released database

set design $::env(DESIGN)
set build_dir build/$design
read_db $::env(ECO_START)
source $build_dir/eco_cones.tcl
set db [ord::get_db]
set block [ord::get_db_block]

if {[llength $eco_registers_removed]} {
    error "ECO netlist: registers removed ($eco_registers_removed) need scan and clock tree work that this stage does not do"
}
set max_fanout 8
set new_cells {}
set new_nets {}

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

# Loads on a net, ports included
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# The first released register of a list whose net on a pin has room for
# another load under the fanout limit
proc sibling_net {siblings pin} {
    foreach name $siblings {
        set inst [[ord::get_db_block] findInst [db_name $name]]
        if {$inst eq "NULL"} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [load_count $net] < $::max_fanout} {
            return [list $inst $net]
        }
    }
    error "ECO netlist: no released register of [lindex $siblings 0] and its like has room on $pin"
}

# Added registers are scan flops like the released ones. Each takes its
# clock leaf, reset and scan enable from a released register on the same
# clock and reset in the patched netlist, and they are stitched into the
# chain right after the first one's clock sibling.
set added_registers {}
set chain_head ""
foreach entry $eco_registers_added {
    lassign $entry name master_name q_net clock_siblings reset_siblings
    set master [$db findMaster [regsub {^sg13g2_dfrbpq} $master_name sg13g2_sdfrbpq]]
    if {$master eq "NULL"} {
        error "ECO netlist: no scan flop for $master_name"
    }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    if {[$block findNet [db_name $q_net]] ne "NULL"} {
        set q_net ${q_net}_eco
    }
    set net [odb::dbNet_create $block [db_name $q_net]]
    [$inst findITerm Q] connect $net
    lappend new_nets [$net getName]
    lassign [sibling_net $clock_siblings CLK] sibling clock_net
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SCE] connect [[$sibling findITerm SCE] getNet]
    lassign [sibling_net $reset_siblings RESET_B] unused reset_net
    [$inst findITerm RESET_B] connect $reset_net
    if {$chain_head eq ""} {
        set chain_head $sibling
    }
    lappend added_registers $inst
    lappend new_cells [$inst getName]
}

if {[llength $added_registers]} {
    set head_net [[$chain_head findITerm Q] getNet]
    set next_scan ""
    foreach iterm [$head_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set next_scan $iterm
        }
    }
    if {$next_scan eq ""} {
        error "ECO netlist: [$chain_head getName] has no chain successor to stitch after"
    }
    set previous $head_net
    foreach inst $added_registers {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    $next_scan disconnect
    $next_scan connect $previous
    puts "ECO netlist: [llength $added_registers] registers added, stitched after [$chain_head getName]"
}

# New cells and their output nets
set added [llength $added_registers]
foreach entry $eco_cone_cells {
    lassign $entry cell master_name outputs
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO netlist: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master eco_[string trim $cell _]]
    lappend new_cells [$inst getName]
    foreach pin $outputs {
        set net [odb::dbNet_create $block eco_[string trim $cell _]_$pin]
        [$inst findITerm $pin] connect $net
        lappend new_nets [$net getName]
    }
    incr added
}
set new_cell_names [dict create]
foreach name $new_cells {
    dict set new_cell_names $name 1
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
    if {[dict exists $new_cell_names [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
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
    if {$net eq "NULL" || $name in $new_nets} {
        continue
    }
    set released_loads {}
    set eco_loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[dict exists $new_cell_names [[$iterm getInst] getName]]} {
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
    lappend new_cells $buffer_name
    lappend new_nets ${buffer_name}_X
    dict set new_cell_names $buffer_name 1
    incr added
}
puts "ECO netlist: [llength $fanout_buffers] fanout buffers on released nets"

# Each new cell starts at the mean of the pins that it connects to, from
# the unchanged cells' places, in the order that the cone is built.
set pending [dict create]
foreach name $new_cells {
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
puts $channel "added [lsort $new_cells]"
puts $channel "registers [lsort [lmap inst $added_registers {$inst getName}]]"
puts $channel "removed [lsort $removed_names]"
close $channel
set channel [open $build_dir/reports/eco_new_cells.txt w]
puts $channel [join [lsort $new_cells] \n]
close $channel
set channel [open $build_dir/reports/eco_new_nets.txt w]
puts $channel [join [lsort $new_nets] \n]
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
