# Detailed placement

source flow/scripts/open.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
