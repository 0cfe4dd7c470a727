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

# A router of a new session breaks the nets under a rule that it moves aside
# (DRT-0206, or without the message: on a trial that routed only the split net,
# 117 clock nets came out split), so every ruled net is routed again with the
# split ones, as in the ECO rounds.
remove_fillers
global_route -start_incremental
set touched [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "whole_nets: no net $name"
  }
  puts "whole_nets: routing $name again"
  dict set touched $name $net
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "whole_nets: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $report_dir/whole_drc.rpt -droute_end_iter 64 -verbose 1

# antennas of the rerouted nets
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_placement
  detailed_route -output_drc $report_dir/whole_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_antennas -report_file $report_dir/whole_antennas.rpt
check_placement -verbose
global_connect
write_db $odb
