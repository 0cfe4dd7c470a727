source flow/common.tcl
set_thread_count 8
load_stage $design_dir/5_3_route.odb

# Extraction changes the router's patches, so it runs in a session of its own that
# writes no database, and the ECO reads the parasitics from this file.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $pdk/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $design_dir/5_3_route.spef
