source flow/common.tcl
set_thread_count 8
load_stage $design_dir/2_3_pdn.odb
set_layers

# Timing-driven placement weights nets by the slacks of a virtual repair. The
# repair's buffers are dropped again, because kept they were sized on a placement
# at 63% overflow and added about 5,000 buffers (1.1% of the core). The electrical
# and setup repair after detailed placement does that work on legal positions.
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 \
  -density 0.60 -pad_left 1 -pad_right 1

write_db $design_dir/3_1_global.odb
