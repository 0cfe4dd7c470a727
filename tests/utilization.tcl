set odb [expr {[info exists ::env(UTILIZATION_ODB)] ? $::env(UTILIZATION_ODB) : "build/sbc/final.odb"}]
set target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 56.0}]
set tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 2.0}]
if {![file readable $odb]} {
  puts "utilization: FAIL: $odb is missing"
  exit 1
}
read_db $odb

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $microns / $microns}]

# fill and decap cells are CORE SPACER and count as free area
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$core_area <= 0 || $cells == 0} {
  puts "utilization: FAIL: $odb has no core or no cells"
  exit 1
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.0f um2 (%.2f x %.2f um)" $core_area \
  [expr {double([$core dx]) / $microns}] [expr {double([$core dy]) / $microns}]]
puts [format "cells %d, %.0f um2" $cells $cell_area]
puts [format "macros %d, %.0f um2" $macros $macro_area]
puts [format "utilization %.2f%%, target %.1f%% +/- %.1f points" $utilization $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
