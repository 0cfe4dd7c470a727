source flow/common.tcl
set_thread_count 8
load_stage $design_dir/3_place.odb
free_test_ports
set_layers
estimate_parasitics -placement

set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own. Their clock pins
# are taken off the clock net here and tapped from the register tree afterwards.
set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else { continue } }]
set sram_clock [dict create]
foreach inst $srams {
  set iterm [$inst findITerm A_CLK]
  dict set sram_clock [$inst getName] [$iterm getNet]
  $iterm disconnect
}

# clock tree
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at most 8 sinks.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets
set_propagated_clock [all_clocks]

# local buffers for far clock sinks
# A leaf net of the tree can reach a few flops spread over the die (the always-on
# flops of the synchronizers and handshakes), and its long wire gives them a clock
# slew of 0.3 ns at the typical corner. Flops more than 80 um from their driver get
# a buffer of their own at the centre of each group of them.
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match {sg13g2_*df*} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {[um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > 80} {
      lappend far [list $iterm $x $y]
    }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {[um [expr {abs($x - $seed_x) + abs($y - $seed_y)}]] <= 60 && [llength $group] < 8} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach sink $group {
      lassign $sink iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set count [llength $group]
    incr split_count
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
      -location [list [um [expr {int($sum_x / $count)}]] [um [expr {int($sum_y / $count)}]]] \
      -buffer_name clkfar_$split_count -net_name clknet_far_$split_count
  }
}
puts "cts: $split_count local buffers for far clock sinks"

# The tree builder can leave a gated branch's first buffer with more than the
# kit's fanout of 8. Its loads are split into groups of 8 behind new buffers.
set fanout_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 1 $loads]
  while {[llength $loads]} {
    set group [lrange $loads 0 7]
    set loads [lrange $loads 8 end]
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach sink $group {
      lassign $sink iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set count [llength $group]
    incr fanout_count
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list [um [expr {int($sum_x / $count)}]] [um [expr {int($sum_y / $count)}]]] \
      -buffer_name clksplit_$fanout_count -net_name clknet_split_$fanout_count
  }
}
puts "cts: $fanout_count buffers to keep clock fanout within 8"
detailed_placement
estimate_parasitics -placement

# early SRAM taps
# Each SRAM clock pin joins the net of its own ungated tree that lies near it and
# arrives 0.4 ns ahead of the mean arrival at the registers, so the read path gains
# that much and the input hold needs that much less delay.
proc tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

set early 0.4e-9
lassign [::clock_arrival::measure core_clk] clock_name register_pins means
set mean [dict get $means slow]
set target [expr {$mean - $early}]
foreach inst $srams {
  set sink [$inst findITerm A_CLK]
  lassign [$sink getAvgXY] found sink_x sink_y
  set best ""
  set best_cost 0
  foreach net [tree_nets [dict get $sram_clock [$inst getName]]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 8} {
      continue
    }
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals core_clk slow]} {
      continue
    }
    set arrival [dict get $arrivals core_clk slow]
    lassign [$driver getAvgXY] found x y
    set distance [um [expr {abs($x - $sink_x) + abs($y - $sink_y)}]]
    set cost [expr {abs($arrival - $target) * 1e9 + $distance / 500.0}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no tree net to tap for [$inst getName]"
  }
  $sink connect $best
  puts [format "cts: %s taps %s at %.3f ns, %.0f um away (register mean %.3f ns)" \
    [$inst getName] [$best getName] [expr {$best_arrival * 1e9}] $best_distance [expr {$mean * 1e9}]]
}

# timing after the tree
# The constraints are read again with the tree built, so port delays count from the
# mean register arrival.
set ::clock_tree_built 1
read_sdc $func_sdc
free_test_ports
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement
repair_setup 2
repair_timing -hold -hold_margin 0.05 -max_utilization 80
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup > $report_dir/cts_skew.rpt
report_clock_latency > $report_dir/cts_latency.rpt
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 -format end -digits 3 > $report_dir/cts_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end -digits 3 > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
set summary [open $report_dir/cts_summary.txt w]
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set wns [expr {1e9 * [sta::worst_slack_scene $corner $side]}]
    set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner $side]}]
    puts $summary [format "%s %s wns %.3f tns %.3f" $corner $check $wns $tns]
  }
}
close $summary
report_design_area

global_connect
write_db $design_dir/4_cts.odb
