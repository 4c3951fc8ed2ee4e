# Detailed placement

source flow/scripts/open.tcl

# repair_design drops wire buffers along long nets, and at the top some land
# over a track, up to a track's width (about 2,700 sites) from a free row
detailed_placement -max_displacement {3000 200}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
