source flow/common.tcl
source eco/eco1/common.tcl
set_thread_count 8
set ::clock_tree_built 1
load_stage $design_dir/eco1_patch.odb
set_layers
read_release
set block [ord::get_db_block]

# touched nets
# Their old wires are destroyed, and the incremental global route gives guides to
# them alone, so the detailed router keeps every other wire where it can.
set touched [lines_of $design_dir/eco1_touched_nets.txt]
global_route -start_incremental
# The router takes up only nets that change while it watches. A net made by the
# patch has no wire to destroy, so it is made again under its own name, with its
# pins, which puts it on the router's list as well.
set destroyed 0
set remade 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  } elseif {![llength [$net getBTerms]]} {
    set type [$net getSigType]
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    foreach iterm $iterms {
      $iterm connect $net
    }
    incr remade
  }
}
global_route -end_incremental
puts "route: [llength $touched] touched nets, $destroyed old wires destroyed, $remade new nets"

set unrouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "route: $unrouted touched nets without guides"

detailed_route -output_drc $report_dir/eco1_route_drc.rpt -droute_end_iter 64 -verbose 1

# antennas of the rerouted nets
# Only the diodes move into the rows: every routed cell is locked, since a cell
# moved now would leave the guides behind its pins, and the next incremental
# router then can not build the tree of its net for the resizer (RSZ-0074).
set rounds 0
while {[check_antennas] && $rounds < 3} {
  incr rounds
  set routed [dict create]
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] 1
  }
  repair_antennas
  legalize $routed
  detailed_route -output_drc $report_dir/eco1_route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $report_dir/eco1_route_antennas.rpt
check_placement -verbose

set drc 0
foreach line [lines_of $report_dir/eco1_route_drc.rpt] {
  if {[string match "violation type*" $line]} {
    incr drc
  }
}
set report [open $report_dir/eco1_route.txt w]
puts $report "touched nets [llength $touched], old wires destroyed $destroyed"
puts $report "antenna repair rounds $rounds, antenna violations [check_antennas]"
puts $report "drc $drc"
close $report

# The new diodes are named only now, since the router keeps the names of the
# cells that it has read and stops on a renamed one (DRT-0297).
prefix_new
global_connect
write_db $design_dir/eco1_route.odb
