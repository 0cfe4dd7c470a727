source flow/common.tcl
set_thread_count 8
load_stage $design_dir/5_2_fill.odb
set_layers

detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# antennas left by the router
# The diodes need room in the rows, so the fillers come out around the repair and go
# back before the router runs again.
if {[check_antennas]} {
  remove_fillers
  repair_antennas
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $report_dir/route_antennas.rpt
check_placement -verbose

global_connect
write_db $design_dir/5_3_route.odb
