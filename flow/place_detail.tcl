source flow/common.tcl
set_thread_count 8
load_stage $design_dir/3_2_stitch.odb
free_test_ports
set_layers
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
