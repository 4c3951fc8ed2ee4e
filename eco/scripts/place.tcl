# Functional ECO, placement: the new cells legalized with every other cell held

set design $::env(DESIGN)
set build_dir build/$design
source flow/$design/settings.tcl
read_db $build_dir/eco_1_netlist.odb
set block [ord::get_db_block]

# Fill makes room for the new cells and comes back after routing.
remove_fillers

# Released cells are locked around legalization, so that only the new ones
# move, and get their own status back after it.
set new_cells [dict create]
set channel [open $build_dir/reports/eco_new_cells.txt r]
foreach name [split [string trim [read $channel]]] {
    dict set new_cells $name 1
}
close $channel
set released_status [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} {
        continue
    }
    dict set released_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {400 100}
dict for {name status} $released_status {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# New cells as placed
set channel [open $build_dir/reports/eco_place.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        continue
    }
    puts $channel "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $channel
puts "ECO place: [dict size $new_cells] new cells legalized, [dict size $released_status] released cells held"
write_db $build_dir/eco_2_place.odb
