# Hold is repaired in each mode as sign-off times it, and the session is left in
# functional mode. The shift pass lifts the functional exception on the scan data
# inputs of cfg_clk flops and gives that clock shift's hold uncertainty.
proc repair_hold {margin} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  repair_timing -hold -hold_margin $margin -max_utilization 80

  set links [get_pins -of_objects [all_registers -clock cfg_clk -edge_triggered] -filter "lib_pin_name == SCD"]
  unset_path_exceptions -hold -to $links
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
  set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]
  repair_timing -hold -hold_margin $margin -max_utilization 80

  set_clock_uncertainty -hold 0.75 [get_clocks cfg_clk]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  set_false_path -hold -to $links
}
