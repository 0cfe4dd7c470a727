# Hold is repaired in each mode as sign-off times it, and the session is left in
# functional mode. With the scan ports free, as the other repairs have them, a chain
# link between cfg_clk flops is held to that clock's functional hold uncertainty of
# 0.75 ns and takes three delay cells, while in shift mode its uncertainty is
# 0.05 ns and functional mode never selects it.
proc repair_hold {margin} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  repair_timing -hold -hold_margin $margin -max_utilization 80

  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
  set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]
  repair_timing -hold -hold_margin $margin -max_utilization 80

  set_clock_uncertainty -hold 0.75 [get_clocks cfg_clk]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}
