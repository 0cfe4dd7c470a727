set shift_period 40.0
set port_share 0.3

# clocks
# The tester drives both clock ports from one 25 MHz source during shift. The two
# clocks have the same waveform and no exception between them, so every chain link,
# the lockup latches included, is timed for setup and hold as on one clock.
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode selects the scan inputs, opens every clock gate and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# port environment
# The same buf_4 driver and 10 fF load as in functional mode.
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_max_fanout 8 [current_design]

# clock paths
# Sign-off allows 150 ps at register clock pins at the typical corner, and the tree's
# buffers switch 1.54 times slower at the slow corner, so every clock-path pin is held
# to 0.23 ns at every corner.
set_max_transition -clock_path 0.23 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set cfg_ref [at_mean_arrival cfg_clk]
set port_delay [expr {$port_share * $shift_period}]

# scan ports
set_input_delay {*}$core_ref -max $port_delay [get_ports scan_in*]
set_input_delay {*}$core_ref -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_ref -max $port_delay [get_ports scan_out*]
set_output_delay {*}$core_ref -min 0.0 [get_ports scan_out*]

# functional ports, which still reach the flops' data pins
set core_inputs [get_ports {rx0_* rx1_* dec_ready acm_*}]
set core_outputs [get_ports {dec_data* dec_first dec_last dec_valid}]
set cfg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set cfg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$core_ref -max $port_delay $core_inputs
set_input_delay {*}$core_ref -min 0.0 $core_inputs
set_output_delay {*}$core_ref -max $port_delay $core_outputs
set_output_delay {*}$core_ref -min 0.0 $core_outputs
set_input_delay {*}$cfg_ref -max $port_delay $cfg_inputs
set_input_delay {*}$cfg_ref -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_ref -max $port_delay $cfg_outputs
set_output_delay {*}$cfg_ref -min 0.0 $cfg_outputs

# functional data inputs
# scan_en selects the scan input of every flop in this mode, so a flop's D pin
# captures nothing, and the case analysis can not show that through the flop's own
# timing checks. Hold to D pins is therefore not checked from one clock tree to the
# other, whose insertions differ by up to 0.6 ns. The chain links from Q to the
# scan inputs and through the lockup latches keep their checks in both directions.
set core_data [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "name == D"]
set cfg_data [get_pins -of_objects [all_registers -clock cfg_clk -edge_triggered] -filter "name == D"]
set_false_path -hold -from [get_clocks cfg_clk] -to $core_data
set_false_path -hold -from [get_clocks core_clk] -to $cfg_data

# asynchronous resets
# The tester holds both resets inactive during shift. In scan_mode they reach every
# flop straight from the ports, so they are bounded to one shift period with no hold check.
set_input_delay {*}$core_ref 0.0 [get_ports core_rst_n]
set_input_delay {*}$cfg_ref 0.0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
