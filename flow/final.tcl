source flow/common.tcl
set_thread_count 8
load_stage $design_dir/5_4_eco.odb
set_layers

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $design_dir/final.odb
write_def $design_dir/final.def
write_verilog -remove_cells {sg13g2_fill_*} $design_dir/final.v

# extraction with the kit's OpenRCX rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $pdk/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $design_dir/final.spef

# timing from the written parasitics, as sign-off reads them
read_spef $design_dir/final.spef

report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 -format end -digits 3 > $report_dir/final_setup.rpt
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report_dir/final_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end -digits 3 > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_clock_skew -setup > $report_dir/final_skew.rpt
set summary [open $report_dir/final_summary.txt w]
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set wns [expr {1e9 * [sta::worst_slack_scene $corner $side]}]
    set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner $side]}]
    puts $summary [format "%s %s wns %.3f tns %.3f" $corner $check $wns $tns]
  }
}
close $summary
report_design_area
