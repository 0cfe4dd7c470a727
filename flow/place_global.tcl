source flow/common.tcl
set_thread_count 8
load_stage $design_dir/2_3_pdn.odb
set_layers

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

write_db $design_dir/3_1_global.odb
