source flow/common.tcl
set_thread_count 8

# One corner a session, since a timing model written with several corners loaded
# takes the slow clock-to-output into the fast view.
set corner $::env(VIEW_CORNER)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $design_dir/final.odb
set_rc
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $design_dir/final.spef

set views $design_dir/views
file mkdir $views
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells {sg13g2_fill_*} $views/$design.v
  file copy -force $design_dir/final.spef $views/$design.spef
  foreach sdc [list $func_sdc $shift_sdc] {
    file copy -force $sdc $views/[file tail $sdc]
  }
}
