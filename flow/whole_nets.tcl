source flow/common.tcl
set_thread_count 8

# Nets that the extraction splits are routed again on their own. The router can
# join two pieces of a net over a pin shape without a junction in its wire graph,
# which the extraction reads as two nets: on the first release 1.9 build, the tie
# net of u_deskew0's BIST pins, joined over the SRAM's pins. The extraction runs
# in a session of its own, which writes no database, since it drops the router's
# patches.
set odb $design_dir/5_7_whole.odb
if {$::env(WHOLE_STEP) eq "extract"} {
  load_stage $odb
  extract_corners $design_dir/5_7_whole
  exit
}

load_stage $odb
set_layers
set block [ord::get_db_block]
set file [open $design_dir/5_7_whole_split.txt]
set names [split [string trim [read $file]] \n]
close $file

global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "whole_nets: no net $name"
  }
  puts "whole_nets: routing $name again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/whole_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/whole_antennas.rpt
global_connect
write_db $odb
