source flow/common.tcl
read_views
read_db $design_dir/3_place.odb
set block [ord::get_db_block]

# flip the lower deskew SRAM, so its pins face away from channel A
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_deskew1* [$inst getName]]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

# move one carrier pin to the east edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm "rx0_data\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set y [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]

file mkdir $design_dir/fault
write_db $design_dir/fault/3_place.odb
