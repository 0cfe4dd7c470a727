source flow/common.tcl

set odb $design_dir/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb $::env(CHECK_ODB)
}

# A miss that stands in signoff/pending under the item's key is printed as open and
# does not fail the check; its figure is still printed.
set pending {}
if {[file readable signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}

set failures 0
set open 0
proc result {ok message {key ""}} {
  global failures open pending
  if {$ok} {
    puts "floorplan check: pass $message"
  } elseif {$key ne "" && [lsearch -exact $pending $key] >= 0} {
    puts "floorplan check: OPEN $message (signoff/pending: $key)"
    incr open
  } else {
    puts "floorplan check: FAIL $message"
    incr failures
  }
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# planned routed utilization: the scan netlist at the floorplan, with the growth allowance
# OpenROAD can not read a second database into one session, so the floorplan is
# measured by this script in a session of its own.
if {[info exists ::env(MEASURE_UTILIZATION)]} {
  read_views
  read_db $design_dir/2_2_scan.odb
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set used [expr {$used + [area_of $inst]}]
    } else {
      set used [expr {$used + [area_of $inst] * $::area_growth}]
    }
  }
  puts [format "utilization %.3f" [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]]
  exit 0
}
set measured [exec env MEASURE_UTILIZATION=1 openroad -no_splash -exit [info script]]
if {![regexp {utilization ([0-9.]+)} $measured -> utilization]} {
  error "floorplan check: no utilization measured"
}

read_views
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# The spare cells are added after global placement and do not grow with routing.
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [area_of $inst]}]
  }
}
set utilization [expr {$utilization + 100.0 * $spare_area / ([um [$core dx]] * [um [$core dy]])}]
result [expr {abs($utilization - 56.0) <= 2.0 && $utilization <= 57.7}] \
  [format "planned routed utilization %.2f%% with %.0f um2 of spare cells (56 +/- 2, at most 57.7)" $utilization $spare_area] \
  floorplan_utilization

# outline
set ratio [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($ratio - 1.5) <= 0.015}] [format "core outline %.2f x %.2f um, width to height %.3f (3:2)" [um [$core dx]] [um [$core dy]] $ratio]

# macros
set orient {u_deskew0 R0 u_deskew1 MX u_cwbuf0 R0 u_cwbuf1 MX}
set sram [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  dict for {name want} $orient {
    if {[string match ${name}* [$inst getName]]} {
      dict set sram $name $inst
      result [expr {[$inst getOrient] eq $want}] "[$inst getName] orientation [$inst getOrient] ($want)"
    }
  }
}
result [expr {[dict size $sram] == 4}] "four SRAMs found by name"
if {[dict size $sram] == 4} {
  set boxes [dict map {name inst} $sram { $inst getBBox }]
  set column [dict get $boxes u_deskew0]
  set same_column 1
  dict for {name box} $boxes {
    if {[$box xMin] != [$column xMin]} {
      set same_column 0
    }
  }
  result $same_column "SRAMs stand in one column"
  set centre [expr {([$column xMin] + [$column xMax]) / 2}]
  set core_centre [expr {([$core xMin] + [$core xMax]) / 2}]
  result [expr {$centre > $core_centre}] [format "column centre %.1f um east of the core centre" [um [expr {$centre - $core_centre}]]]
  result [expr {[[dict get $boxes u_deskew0] yMax] == [$core yMax]}] "u_deskew0 flush with the north core edge"
  result [expr {[[dict get $boxes u_cwbuf1] yMin] == [$core yMin]}] "u_cwbuf1 flush with the south core edge"
  set order [expr {[[dict get $boxes u_deskew0] yMin] > [[dict get $boxes u_deskew1] yMax]
    && [[dict get $boxes u_deskew1] yMin] > [[dict get $boxes u_cwbuf0] yMax]
    && [[dict get $boxes u_cwbuf0] yMin] > [[dict get $boxes u_cwbuf1] yMax]}]
  result $order "column order north to south: u_deskew0, u_deskew1, u_cwbuf0, u_cwbuf1"
}

# keep-outs
# No row and no standard cell may come within 10 um of an SRAM.
set halo [ord::microns_to_dbu 10.0]
proc touches {box keepout} {
  lassign $keepout x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
set intruders 0
foreach inst [dict values $sram] {
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach row [$block getRows] {
    if {[touches [$row getBBox] $keepout]} {
      incr intruders
    }
  }
  foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock] && [touches [$cell getBBox] $keepout]} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] "10 um keep-out around every SRAM ($intruders rows or cells inside)"

# pins
proc side_of {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set sides {
  rx* west
  dec_* east
  reg_* north acm_* north core_clk north cfg_clk north core_rst_n north cfg_rst_n north
  scan_* south
}
set layers {west Metal3 east Metal3 north Metal2 south Metal2}
set misplaced {}
set west_of_column {core_clk core_rst_n cfg_rst_n acm_*}
set east_of_column {cfg_clk reg_*}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side [side_of $box]
      set layer [[$box getTechLayer] getName]
      if {$side ne $want || $layer ne [dict get $layers $want]} {
        lappend misplaced "$name ($side, $layer)"
      }
      if {[dict size $sram] == 4} {
        foreach pattern $west_of_column {
          if {[string match $pattern $name] && [$box xMax] > [$column xMin]} {
            lappend misplaced "$name (not west of the column)"
          }
        }
        foreach pattern $east_of_column {
          if {[string match $pattern $name] && [$box xMin] < [$column xMax]} {
            lappend misplaced "$name (not east of the column)"
          }
        }
      }
    }
  }
}
result [expr {[llength $misplaced] == 0}] "signal pins on their edges and layers [lrange $misplaced 0 9]"

# supplies on TopMetal1, nothing on TopMetal2
set supply_layers {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend supply_layers "$name missing"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {$supply_layers eq "TopMetal1"}] "supply pins on TopMetal1 ($supply_layers)"
set top2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top2
      }
    }
  }
}
result [expr {$top2 == 0}] "TopMetal2 left unused ($top2 shapes)"

# signal layers
set top_level [[$tech findLayer Metal5] getRoutingLevel]
set max_layer [$block getMaxRoutingLayer]
result [expr {$max_layer > 0 && $max_layer <= $top_level}] "routing layers end at Metal5 (level $max_layer)"
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    lappend layers [[$decoder getLayer] getRoutingLevel]
  }
  if {[tcl::mathfunc::max 0 {*}$layers] > $top_level} {
    incr high
  }
}
result [expr {$high == 0}] "no signal wire above Metal5 ($high nets)"

# scan chains
# Each chain is traced from its scan_in port over buffers, flops (SCD to Q) and lockup
# latches (D to Q) to its scan_out port.
set scan_masters [dict values $scan_twins]
set domain [dict create]
foreach clock {core_clk cfg_clk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$master in $scan_masters || $master eq $lockup_cell} {
        dict set domain [$inst getName] $clock
      } elseif {[regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}

proc scan_loads {net} {
  global scan_masters lockup_cell
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($master in $scan_masters && $pin eq "SCD") || ($master eq $lockup_cell && $pin eq "D")} {
        lappend found [list pin $iterm]
      } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# regions around the SRAM column
# A link may join cells of one region, or a channel and the region west or east of
# it. Between the west and the east region, or between two channels, it would run
# across an SRAM.
set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else { continue } }]
set column_left [tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] xMin }]]
set column_right [tcl::mathfunc::max {*}[lmap inst $srams { [$inst getBBox] xMax }]]
proc scan_region {inst} {
  global column_left column_right srams
  lassign [$inst getLocation] x y
  if {$x < $column_left} {
    return west
  }
  if {$x > $column_right} {
    return east
  }
  set above ""
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$box yMin] >= $y && ($above eq "" || [$box yMin] < [[$above getBBox] yMin])} {
      set above $sram
    }
  }
  return "channel below [expr {$above eq "" ? "the core edge" : [$above getName]}]"
}
proc crosses_column {from to} {
  set pair [lsort [list [scan_region $from] [scan_region $to]]]
  if {[lindex $pair 0] eq [lindex $pair 1]} {
    return 0
  }
  return [expr {$pair eq {east west} || ([string match channel* [lindex $pair 0]] && [string match channel* [lindex $pair 1]])}]
}

set lengths {}
set on_chain [dict create]
set chain_faults {}
set crossings {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set first ""
  set last ""
  set previous_cell ""
  set pending_lockup 0
  while 1 {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain forks or stops after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {[$item getName] ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends on [$item getName]"
      }
      break
    }
    set inst [$item getInst]
    if {$previous_cell ne "" && [crosses_column $previous_cell $inst]} {
      lappend crossings "[$previous_cell getName] ([scan_region $previous_cell]) to [$inst getName] ([scan_region $inst])"
    }
    set previous_cell $inst
    if {[[$inst getMaster] getName] eq $lockup_cell} {
      set pending_lockup 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set name [$inst getName]
    if {[dict exists $on_chain $name]} {
      lappend chain_faults "$name on chains [dict get $on_chain $name] and $chain"
      break
    }
    dict set on_chain $name $chain
    if {$last ne "" && [dict get $domain $last] ne [dict get $domain $name] && !$pending_lockup} {
      lappend chain_faults "chain $chain changes domain at $name without a lockup latch"
    }
    set pending_lockup 0
    if {$first eq ""} {
      set first $name
    }
    set last $name
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  if {$first ne "" && ([dict get $domain $first] ne "core_clk" || [dict get $domain $last] ne "core_clk")} {
    lappend chain_faults "chain $chain does not start and end in the core domain"
  }
  if {[string match *meta_reg $last]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage $last"
  }
  lappend lengths $length
}
# unused spare flops
# A spare_* flop is left out while its outputs drive nothing and each of its
# inputs is still held by a spare tie cell. Once a change puts it into use, it
# must be on a chain like every other flop.
proc unused_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getBTerms]]
          || ![string match spare_* [[$driver getInst] getName]]
          || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return 1
}

set off_chain {}
set plain {}
set spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master]} {
    lappend plain [$inst getName]
  } elseif {$master in $scan_masters && ![dict exists $on_chain [$inst getName]]} {
    if {[unused_spare $inst]} {
      incr spares
    } else {
      lappend off_chain [$inst getName]
    }
  }
}
puts "floorplan check: chain lengths $lengths"
result [expr {[llength $chain_faults] == 0}] "chains traced from scan_in to scan_out [lrange $chain_faults 0 9]"
result [expr {[llength $crossings] == 0}] "no scan link across the SRAM column ([llength $crossings]: [lrange $crossings 0 4])"
result [expr {[llength $lengths] == 8 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "eight chains balanced within one flop"
proc named {names text} {
  if {![llength $names]} {
    return "0 $text"
  }
  return "[llength $names] $text: [join [lrange $names 0 9] {, }]"
}
result [expr {[llength $off_chain] == 0 && [llength $plain] == 0}] \
  "every flop is a scan flop on a chain ([named $off_chain {off chain}]; [named $plain {without scan}]; $spares unused spare flops left out)"

puts "floorplan check: $failures failures, $open open"
if {$failures} {
  exit 1
}
