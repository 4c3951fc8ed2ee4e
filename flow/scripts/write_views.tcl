# Abstract and timing view of a placed block, one corner to a session
# With both corners loaded, the fast view gets the slow clock-to-output.

source flow/scripts/open.tcl
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

estimate_parasitics -placement
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
    $view_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
