source flow/common.tcl
set_thread_count 8
load_stage $design_dir/2_1_floorplan.odb

# scan twins
# The swap runs before the power grid, because scan_replace crashes on this kit once
# the grid is built.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan_twins]} {
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
set left [llength [lmap inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} { set inst } else { continue }
}]]
puts "scan: $swapped scan flops, $left plain flops left"
if {$left} {
  error "scan: $left flops have no scan twin"
}

write_db $design_dir/2_2_scan.odb
