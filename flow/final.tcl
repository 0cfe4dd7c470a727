source flow/common.tcl
set_thread_count 8

# Each mode is timed at each corner in a session of its own, with the parasitics read
# ahead of the constraints, as sign-off times it. at_mean_arrival picks the port
# reference register from the arrivals that it sees, so a session with several corners
# loaded, or one without parasitics yet, moves every port path against sign-off's.
if {[info exists ::env(FINAL_MODE)]} {
  set mode $::env(FINAL_MODE)
  set corner $::env(FINAL_CORNER)
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
  read_db $design_dir/final.odb
  read_spef $design_dir/final_$corner.spef
  set ::clock_tree_built 1
  read_sdc [set ${mode}_sdc]
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  set scene ${mode}_$corner
  report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end -digits 3 > $report_dir/final_${scene}_setup.rpt
  report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report_dir/final_${scene}_setup.rpt
  report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end -digits 3 > $report_dir/final_${scene}_hold.rpt
  report_checks -path_delay min -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report_dir/final_${scene}_hold.rpt
  set summary [open $report_dir/final_$scene.txt w]
  foreach {check side} {setup max hold min} {
    set wns [expr {1e9 * [sta::worst_slack_cmd $side]}]
    set tns [expr {1e9 * [sta::total_negative_slack_cmd $side]}]
    puts $summary [format "%s %s %s wns %.4f tns %.4f" $mode $corner $check $wns $tns]
  }
  close $summary
} else {
  read_views
  read_db $design_dir/5_7_whole.odb
  set_rc
  set_layers

  # The database and DEF are written ahead of extraction, which drops the router's patches.
  write_db $design_dir/final.odb
  write_def $design_dir/final.def
  write_verilog -remove_cells {sg13g2_fill_*} $design_dir/final.v

  # sign-off's extraction at each corner, timed with both corners at once as in the repair stages
  extract_corners $design_dir/final
  read_corner_spefs $design_dir/final
  set ::clock_tree_built 1
  read_sdc $func_sdc
  violation_summary $report_dir/final_violations.txt $report_dir/eco_hold_drc.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
  report_clock_skew -setup > $report_dir/final_skew.rpt
  report_design_area

  # timing by mode and corner
  set script [info script]
  file mkdir $design_dir/logs
  set summary [open $report_dir/final_summary.txt w]
  foreach mode {func shift} {
    foreach corner {slow typ fast} {
      set ::env(FINAL_MODE) $mode
      set ::env(FINAL_CORNER) $corner
      file delete $report_dir/final_${mode}_$corner.txt
      exec openroad -no_splash -exit $script >& $design_dir/logs/final_${mode}_$corner.log
      set file [open $report_dir/final_${mode}_$corner.txt]
      puts -nonewline $summary [read $file]
      close $file
    }
  }
  close $summary
  unset ::env(FINAL_MODE) ::env(FINAL_CORNER)
}
