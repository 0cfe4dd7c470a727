set core_period 8.333
set cfg_period 25.0

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty 0.75 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode holds scan shift and the test bypasses off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# port environment
# A buf_4 is the strongest driver a neighbouring block is expected to place at its
# boundary, and 10 fF is a short abutment wire plus one gate input.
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

# carrier inputs
set_input_delay {*}$core_ref -max 3.75 [get_ports {rx0_* rx1_*}]
set_input_delay {*}$core_ref -min 0.0 [get_ports {rx0_* rx1_*}]

# decoder port
set_input_delay {*}$core_ref -max 3.3 [get_ports dec_ready]
set_input_delay {*}$core_ref -min 0.0 [get_ports dec_ready]
set_output_delay {*}$core_ref -max 3.3 [get_ports {dec_data* dec_first dec_last dec_valid}]
set_output_delay {*}$core_ref -min 0.0 [get_ports {dec_data* dec_first dec_last dec_valid}]

# ACM side-band
set_input_delay {*}$core_ref -max 4.5 [get_ports acm_*]
set_input_delay {*}$core_ref -min 0.0 [get_ports acm_*]

# register port
set_input_delay {*}$cfg_ref -max 10.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$cfg_ref -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$cfg_ref -max 10.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg_ref -min 0.0 [get_ports {reg_ack reg_rdata*}]

# scan ports
# The chain ends still reach flop scan inputs and outputs in this mode, so they
# get the same 30% budget as in shift, taken from the core period.
set_input_delay {*}$core_ref -max [expr {0.3 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$core_ref -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_ref -max [expr {0.3 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_ref -min 0.0 [get_ports scan_out*]

# scan data inputs of cfg_clk flops
# The cells' hold check on the scan data input has no condition on the scan enable,
# so with scan_en held at 0 a chain link between cfg_clk flops would still be held
# to the clock's functional uncertainty of 0.75 ns, about three delay cells a link.
# Every scan enable is scan_en through buffers alone (make check-scan-enable), so
# these inputs are never selected in this mode. Shift mode times the links with its
# own uncertainty.
set_false_path -hold -to [get_pins -of_objects [all_registers -clock cfg_clk -edge_triggered] -filter "lib_pin_name == SCD"]

# clock crossings
# Both handshakes cross through synchronizers with held data, so each direction is
# bounded to one core period of wire and logic and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# asynchronous resets
# Assertion is asynchronous and release passes a synchronizer in each domain, so the
# reset ports get the same one-period bound as the crossings and no hold check.
set_input_delay {*}$core_ref 0.0 [get_ports core_rst_n]
set_input_delay {*}$cfg_ref 0.0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
