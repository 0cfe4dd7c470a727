source flow/common.tcl
source flow/hold.tcl
set_thread_count 8
load_stage $design_dir/4_cts.odb
free_test_ports
set_layers

# global route
pin_access
global_route -congestion_iterations 30 -congestion_report_file $report_dir/congestion.rpt -verbose

# carrier data
# The demodulators may drive new data in every cycle, valid or not. The nets ahead of
# the valid mask are kept as they are, so that hold delay on these paths goes behind
# the mask and toggles only with the words.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match {rx[01]_data*} [$bterm getName]]} continue
  set net [$bterm getNet]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      [[$inst findITerm X] getNet] setDoNotTouch 1
    }
  }
}

# repair on global-route parasitics
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
# Buffer chains are not removed here, since the incremental router loses track of
# deleted nets (GRT crash in addDirtyNet).
repair_timing -setup -setup_margin 0.05 -max_utilization 80 -repair_tns 100
repair_hold 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

# antennas, then hold again around the diodes
repair_antennas -iterations 5
estimate_parasitics -global_routing
repair_hold 0.05
global_route -start_incremental
detailed_placement
# The diodes and their legalization can leave a few edges over capacity, which an
# incremental route may not clear. Detailed routing takes them, and the report
# names them.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_antennas.rpt
check_antennas -report_file $report_dir/grt_antennas.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 -format end -digits 3 > $report_dir/grt_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end -digits 3 > $report_dir/grt_hold.rpt
set summary [open $report_dir/grt_summary.txt w]
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set wns [expr {1e9 * [sta::worst_slack_scene $corner $side]}]
    set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner $side]}]
    puts $summary [format "%s %s wns %.3f tns %.3f" $corner $check $wns $tns]
  }
}
close $summary

global_connect
write_db $design_dir/5_1_global_route.odb
