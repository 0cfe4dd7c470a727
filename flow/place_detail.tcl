source flow/common.tcl
set_thread_count 8
load_stage $design_dir/3_2_stitch.odb
free_test_ports
set_layers

# shared tie cells
# Synthesis gives every tied input a tie cell of its own (about 2,000, 0.8% of the
# core). After global placement each tie takes over the loads of the ties within
# 40 um of it, up to the kit's fanout limit of 8, and the emptied ties are removed.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 40.0]
foreach {master_name pin_name} [concat $tie_hi $tie_lo] {
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend ties [list $x $y $inst $net [expr {[llength [$net getITerms]] - 1}]]
  }
  set ties [lsort -integer -index 0 $ties]
  set count [llength $ties]
  set taken [lrepeat $count 0]
  set removed 0
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $taken $i]} continue
    lassign [lindex $ties $i] x y inst net loads
    lset taken $i 1
    for {set j [expr {$i + 1}]} {$j < $count && $loads < 8} {incr j} {
      lassign [lindex $ties $j] other_x other_y other other_net other_loads
      if {$other_x - $x > $reach} break
      if {[lindex $taken $j] || abs($other_y - $y) > $reach || $loads + $other_loads > 8} continue
      foreach iterm [$other_net getITerms] {
        if {[$iterm getInst] ne $other} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      odb::dbInst_destroy $other
      odb::dbNet_destroy $other_net
      lset taken $j 1
      incr loads $other_loads
      incr removed
    }
  }
  puts "shared ties: $master_name $count ties, $removed removed"
}
estimate_parasitics -placement

# port buffers and electrical repair
# The carrier data may toggle in every cycle ahead of the valid mask, so the input
# buffers are the smallest, which drive only the short net to the mask.
buffer_ports -inputs -buffer_cell sg13g2_buf_1
buffer_ports -outputs -buffer_cell sg13g2_buf_2
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
optimize_mirroring

# setup repair at the slow corner
estimate_parasitics -placement
repair_setup 3
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 -format end -digits 3 > $report_dir/place_setup.rpt
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report_dir/place_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end -digits 3 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
set summary [open $report_dir/place_summary.txt w]
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set wns [expr {1e9 * [sta::worst_slack_scene $corner $side]}]
    set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner $side]}]
    puts $summary [format "%s %s wns %.3f tns %.3f" $corner $check $wns $tns]
  }
}
close $summary
report_worst_slack -max
report_tns
report_design_area

global_connect
write_db $design_dir/3_place.odb
