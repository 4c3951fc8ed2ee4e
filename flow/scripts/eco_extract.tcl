# Extraction of the routed database for the ECO, in a session of its own

source flow/scripts/open.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco_input.spef
