source flow/common.tcl
read_views
read_db $::env(IMAGE_ODB)

# The ECO's cells over the core and the SRAMs: cells of the new cones and taps in
# red, new registers in blue, new clock buffers in green. The picture is written
# as ImageMagick drawing commands (MVG), as the clock-tree picture is.
set block [ord::get_db_block]
set die [$block getDieArea]
set scale 0.5
set height [expr {[um [$die yMax]] * $scale}]
proc box {inst} {
  global scale height
  set bbox [$inst getBBox]
  set x0 [expr {[um [$bbox xMin]] * $scale}]
  set x1 [expr {max([um [$bbox xMax]] * $scale, $x0 + 2)}]
  set y0 [expr {$height - [um [$bbox yMax]] * $scale}]
  set y1 [expr {max($height - [um [$bbox yMin]] * $scale, $y0 + 2)}]
  format "rectangle %.1f,%.1f %.1f,%.1f" $x0 $y0 $x1 $y1
}

set mvg [open $::env(IMAGE_MVG) w]
puts $mvg "viewbox 0 0 [expr {int([um [$die xMax]] * $scale)}] [expr {int($height)}]"
puts $mvg "fill white rectangle 0,0 [expr {int([um [$die xMax]] * $scale)}],[expr {int($height)}]"
puts $mvg "fill #dddddd stroke none"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    puts $mvg [box $inst]
  }
}
set counts [dict create cone 0 register 0 clock 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco1_clk_* $name]} {
    puts $mvg "fill #2ca02c [box $inst]"
    dict incr counts clock
  } elseif {[regexp {^u_write[01]\.(range1_|start_between|start_since_newest)} $name]} {
    puts $mvg "fill #1f77b4 [box $inst]"
    dict incr counts register
  } elseif {[string match eco1_* $name]} {
    puts $mvg "fill #d62728 [box $inst]"
    dict incr counts cone
  }
}
close $mvg
puts "eco image: $counts"
