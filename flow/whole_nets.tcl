source flow/common.tcl
set_thread_count 8

# Nets that the extraction splits are routed again, and nets over their slew or
# capacitance limit get a buffer. The router can join two pieces of a net over a
# pin shape without a junction in its wire graph, which the extraction reads as
# two nets: on the first release 1.9 build, the tie net of u_deskew0's BIST pins,
# joined over the SRAM's pins. The extraction runs in a session of its own, which
# writes no database, since it drops the router's patches.
set odb $design_dir/5_7_whole.odb
if {$::env(WHOLE_STEP) eq "extract"} {
  load_stage $odb
  extract_corners $design_dir/5_7_whole

  # slew and capacitance misses of the last rounds' routing
  # Only the first ECO round repairs them, and the later rounds' routing, with the
  # nets of the coupling bound spaced apart, can lengthen a net past its limit. A
  # net that misses either limit at any corner is listed here.
  read_corner_spefs $design_dir/5_7_whole
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      # a macro's bus pin keeps its brackets, a flattened register name escapes them
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin eq ""} {
        set pin [get_pins $name]
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {[lsearch -exact $nets [$net getName]] < 0} {
        lappend nets [$net getName]
      }
    }
  }
  set file [open $design_dir/5_7_whole_slow.txt w]
  puts -nonewline $file [join $nets \n]
  close $file
  exit
}

load_stage $odb
set_layers
set block [ord::get_db_block]
set file [open $design_dir/5_7_whole_split.txt]
set names [split [string trim [read $file]] \n]
close $file
set file [open $design_dir/5_7_whole_slow.txt]
set slow_nets [split [string trim [read $file]] \n]
close $file

# A router of a new session breaks the nets under a rule that it moves aside
# (DRT-0206, or without the message: on a trial that routed only the split net,
# 117 clock nets came out split), so every ruled net is routed again with the
# split ones, as in the ECO rounds.
remove_fillers
global_route -start_incremental

# a buf_8 beside the driver of each listed net, which takes over all its loads
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set count 0
foreach name $slow_nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "whole_nets: net $name has no driver"
  }
  lassign [$driver getAvgXY] found x y
  incr count
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] -location [list [um $x] [um $y]] \
    -buffer_name whole_slew_buffer_$count -net_name whole_slew_net_$count
}
puts "whole_nets: $count buffers for routed slew and capacitance"
detailed_placement

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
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
