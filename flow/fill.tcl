source flow/common.tcl
set_thread_count 8
load_stage $design_dir/5_1_global_route.odb

# Filler cells without decaps go in ahead of detailed routing, so the router sees
# the final rows.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

global_connect
write_db $design_dir/5_2_fill.odb
