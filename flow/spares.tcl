source flow/common.tcl
set_thread_count 8
load_stage $design_dir/3_1_global.odb

set block [ord::get_db_block]
set db [ord::get_db]

# cluster
# Three rows of cells, bottom up. Each row ties its inputs to a tielo of its own.
# One tie net for the whole cluster, with 43 pins, was left by detailed routing
# joined only through a flop's pin shape, which extraction does not see.
set cluster_rows {
  {sdfrbp_1 flop slgcp_1 gate tielo tielo inv_2 inv inv_2 inv}
  {nand2_1 nand nor2_1 nor a21oi_1 aoi tiehi tiehi tielo tielo o21ai_1 oai xor2_1 xor mux2_1 mux nor2_1 nor nor2_1 nor buf_4 buf}
  {sdfrbp_1 flop buf_4 buf tielo tielo inv_2 inv inv_2 inv nand2_1 nand nand2_1 nand}
}
set site [[$db findLib sg13g2_stdcell] findSite CoreSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set cluster_width 0
foreach cells $cluster_rows {
  set width 0
  foreach {kind name} $cells {
    incr width [[$db findMaster sg13g2_$kind] getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_height [expr {[llength $cluster_rows] * $row_height}]

# regions
# The standard-cell regions are the core west and east of the SRAM column and the
# channels between its SRAMs, named A, B and on from the north.
set halo [ord::microns_to_dbu 10.0]
set core [$block getCoreArea]
set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else { continue } }]
set column_left [tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] xMin }]]
set column_right [tcl::mathfunc::max {*}[lmap inst $srams { [$inst getBBox] xMax }]]
set boxes [lsort -integer -decreasing -index 0 [lmap inst $srams { list [[$inst getBBox] yMin] [[$inst getBBox] yMax] }]]
set regions [list west [list [$core xMin] [$core yMin] [expr {$column_left - $halo}] [$core yMax]]]
set letters {A B C D}
set channel_count 0
foreach upper [lrange $boxes 0 end-1] lower [lrange $boxes 1 end] {
  set bottom [expr {[lindex $lower 1] + $halo}]
  set top [expr {[lindex $upper 0] - $halo}]
  if {$top - $bottom >= $cluster_height} {
    lappend regions "channel [lindex $letters $channel_count]" \
      [list [expr {$column_left - $halo}] $bottom [expr {$column_right + $halo}] $top]
    incr channel_count
  }
}
lappend regions east [list [expr {$column_right + $halo}] [$core yMin] [$core xMax] [$core yMax]]

# grid
# A cluster every 320 um in each region gives 15 clusters, 5,040 um2 (0.28% of
# the core). The repaired RTL of release 1.7 leaves room for fewer than the plan's
# 30 or so within 58% routed utilization.
set pitch [ord::microns_to_dbu 320.0]

# A cluster takes the rows nearest to its grid point that hold its whole width.
proc row_at {y x0 x1} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return $row
    }
  }
  return ""
}

proc cluster_rows_at {x y} {
  global cluster_rows cluster_width row_height
  set rows {}
  for {set index 0} {$index < [llength $cluster_rows]} {incr index} {
    set row [row_at [expr {$y + $index * $row_height}] $x [expr {$x + $cluster_width}]]
    if {$row eq ""} {
      return ""
    }
    lappend rows $row
  }
  return $rows
}

set row_origin [[[lindex [$block getRows] 0] getBBox] yMin]
set site_origin [$core xMin]
set spots {}
foreach {region box} $regions {
  lassign $box x0 y0 x1 y1
  set columns [expr {max(1, round(double($x1 - $x0) / $pitch))}]
  set lines [expr {max(1, round(double($y1 - $y0) / $pitch))}]
  for {set line [expr {$lines - 1}]} {$line >= 0} {incr line -1} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($x1 - $x0) * (2 * $column + 1) / (2 * $columns) - $cluster_width / 2}]
      set y [expr {$y0 + ($y1 - $y0) * (2 * $line + 1) / (2 * $lines) - $cluster_height / 2}]
      set x [expr {$site_origin + round(double($x - $site_origin) / $site_width) * $site_width}]
      set y [expr {$row_origin + round(double($y - $row_origin) / $row_height) * $row_height}]
      set found ""
      foreach step {0 1 -1 2 -2 3 -3} {
        set rows [cluster_rows_at $x [expr {$y + $step * $row_height}]]
        if {$rows ne ""} {
          set found [list $x [expr {$y + $step * $row_height}] $rows]
          break
        }
      }
      if {$found eq ""} {
        error "spares: no rows for a cluster at [um $x], [um $y] um in the $region region"
      }
      lappend spots $region $found
    }
  }
}

# cells and ties
# Every input is tied low by the tielo of its row, so a spare flop is held in
# reset with its clock stopped and is no clock sink. The tiehi output stays
# unconnected for a later change.
set number 0
set area 0.0
foreach {region spot} $spots {
  incr number
  lassign $spot x y rows
  set prefix [format spare_%02d $number]
  set counts [dict create]
  foreach cells $cluster_rows row $rows line {0 1 2} {
    set low [odb::dbNet_create $block ${prefix}_low$line]
    set inputs {}
    set left $x
    foreach {kind name} $cells {
      set master [$db findMaster sg13g2_$kind]
      set index [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
      dict set counts $name [expr {$index + 1}]
      set inst [odb::dbInst_create $block $master ${prefix}_$name$index]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      incr left [$master getWidth]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      if {$kind eq "tielo"} {
        [$inst findITerm L_LO] connect $low
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
          lappend inputs $iterm
        }
      }
    }
    foreach iterm $inputs {
      $iterm connect $low
    }
  }
}
global_connect

# The supplies are connected first, since dont_touch also keeps global_connect off
# the cells. The tie nets are kept too, so that no repair buffers them.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "spares: %d clusters, %.0f um2, %.2f%% of the core" $number $area [expr {100.0 * $area / $core_area}]]
foreach {region spot} $spots {
  dict incr per_region $region
}
puts "spares: [join [lmap {region count} $per_region { string cat "$region $count" }] {, }]"

write_db $design_dir/3_1_spares.odb
