source flow/common.tcl
set_thread_count 8
load_stage $design_dir/5_3_route.odb
set_layers

# parasitics of the routed wires
read_spef $design_dir/5_3_route.spef

# cells before the edits, to find what moved
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Slew and capacitance at the SRAM pins, then setup by sizing alone and hold by
# delay cells. Sign-off extracts the slow corner with 1.12 times the nominal
# capacitance and the fast corner with 0.88 times, so the margins cover that.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.08 -skip_buffering -skip_gate_cloning -max_utilization 80
repair_timing -hold -hold_margin 0.04 -max_utilization 80
detailed_placement

# rip up the nets of every new, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_antennas -report_file $report_dir/eco_antennas.rpt
check_placement -verbose

global_connect
write_db $design_dir/5_4_eco.odb
