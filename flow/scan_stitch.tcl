source flow/common.tcl
set_thread_count 8
load_stage $design_dir/3_1_global.odb

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set strip_width 40.0

# clock domain of every scan flop
# The search walks from each clock port through buffers, inverters and the clock
# gates, so a flop belongs to the port whose tree reaches its CLK pin.
set scan_masters [dict values $scan_twins]
set domain [dict create]
foreach clock {core_clk cfg_clk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $scan_masters && [[$iterm getMTerm] getName] eq "CLK"} {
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

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend flops $inst
    if {![dict exists $domain [$inst getName]]} {
      error "scan: no clock port reaches [$inst getName]"
    }
  }
}

# chain units
# The first stage of each synchronizer is kept next to its second stage, so its Q
# feeds one flop only and no chain can end on it.
proc q_loads {inst} {
  set loads {}
  set net [[$inst findITerm Q] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

set followers [dict create]
foreach inst $flops {
  if {![string match *meta_reg [$inst getName]]} {
    continue
  }
  set loads [q_loads $inst]
  set next [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] ne [[$next getMaster] findMTerm D]} {
    error "scan: synchronizer stage [$inst getName] does not drive one flop D pin"
  }
  dict set followers [$inst getName] $next
}

set second_stages [lmap next [dict values $followers] { $next getName }]
set units {core_clk {} cfg_clk {}}
foreach inst $flops {
  if {[$inst getName] in $second_stages} {
    continue
  }
  set unit [list $inst]
  if {[dict exists $followers [$inst getName]]} {
    lappend unit [dict get $followers [$inst getName]]
  }
  dict lappend units [dict get $domain [$inst getName]] $unit
}

# order by placement
# Each domain is walked in vertical strips, up one strip and down the next, the core
# domain from the west. The configuration flops go into the middle of the last chain,
# which runs through the east region where the register file sits, so every chain
# starts and ends on a core flop and the scan ports stay in one clock domain.
set core_x [[$block getCoreArea] xMin]
proc strip_key {unit} {
  global core_x strip_width
  lassign [[lindex $unit 0] getLocation] x y
  set strip [expr {int([um [expr {$x - $core_x}]] / $strip_width)}]
  set along [expr {$strip % 2 ? -$y : $y}]
  return [list $strip $along]
}

proc placement_order {units} {
  set keyed [lmap unit $units { list [strip_key $unit] $unit }]
  set keyed [lsort -integer -index {0 0} [lsort -integer -index {0 1} $keyed]]
  return [lmap item $keyed { lindex $item 1 }]
}

set total [llength $flops]
set short [expr {$total / $chain_count}]
set core_order [placement_order [dict get $units core_clk]]
set cfg_order [placement_order [dict get $units cfg_clk]]
set cfg_flops [llength [concat {*}$cfg_order]]
if {$cfg_flops + 2 > $short} {
  error "scan: $cfg_flops configuration flops do not fit inside one chain of $short"
}

# core flops after the configuration block, about half the rest of the last chain
set tail [expr {$short - ($short - $cfg_flops) / 2 - $cfg_flops}]
set split [llength $core_order]
set counted 0
while {$counted < $tail} {
  incr split -1
  incr counted [llength [lindex $core_order $split]]
}
set sequence [concat [lrange $core_order 0 [expr {$split - 1}]] $cfg_order [lrange $core_order $split end]]

# balanced cut
set long_chains [expr {$total % $chain_count}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set target [expr {$short + ($chain < $long_chains)}]
  set members {}
  while {[llength $members] < $target} {
    set room [expr {$target - [llength $members]}]
    set index 0
    while {$index < [llength $sequence] && [llength [lindex $sequence $index]] > $room} {
      incr index
    }
    if {$index == [llength $sequence]} {
      error "scan: chain $chain can not be filled to $target flops"
    }
    lappend members {*}[lindex $sequence $index]
    set sequence [lreplace $sequence $index $index]
  }
  lappend chains $members
}
if {[llength $sequence]} {
  error "scan: [llength $sequence] units left over after the cut"
}
# chain ends with a reset
# A flop without a reset holds an unknown value after reset until it is first
# loaded, and at the end of a chain that value would reach scan_out in functional
# mode. The last core flop of each chain that has a reset, and is no synchronizer
# stage, is moved to the end.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

set ordered {}
foreach members $chains {
  if {![has_reset [lindex $members end]]} {
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
      set inst [lindex $members $index]
      if {[has_reset $inst] && [dict get $domain [$inst getName]] eq "core_clk"
          && [$inst getName] ni $second_stages && ![dict exists $followers [$inst getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "scan: no flop with a reset to end a chain on"
    }
    set members [concat [lreplace $members $index $index] [list $inst]]
  }
  lappend ordered $members
}
set chains $ordered

foreach members $chains {
  foreach end [list [lindex $members 0] [lindex $members end]] {
    if {[dict get $domain [$end getName]] ne "core_clk"} {
      error "scan: a chain ends on the configuration flop [$end getName]"
    }
  }
}
set stitched [lsort -unique [lmap inst [concat {*}$chains] { $inst getName }]]
if {[llength $stitched] != $total || [llength [concat {*}$chains]] != $total} {
  error "scan: [llength $stitched] distinct flops on the chains, $total expected"
}

# stitching
proc net_of {bterm} {
  global block
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc place_near {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc tie_high {pin anchor name} {
  global block db
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm L_HI] connect $net
  $pin connect $net
  place_near $tie $anchor
}

set lockups 0
set report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous [net_of [$block findBTerm "scan_in\[$chain\]"]]
  set previous_inst ""
  set clocks {}
  foreach inst $members {
    set clock [dict get $domain [$inst getName]]
    if {$previous_inst ne "" && $clock ne [dict get $domain [$previous_inst getName]]} {
      # The lockup latch is open while the launching clock is low, so the next
      # domain samples the shifted bit half a period later.
      set name scan_lockup_$lockups
      set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] $name]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      tie_high [$latch findITerm RESET_B] $previous_inst ${name}_tie
      set previous [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous
      place_near $latch $previous_inst
      incr lockups
    }
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    set previous_inst $inst
    dict incr clocks $clock
  }

  # scan_out is tied low in the RTL: drop the tie and drive the port from the chain
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block scan_out_net_$chain]
  [$buffer findITerm X] connect $out_net
  $port connect $out_net
  place_near $buffer $previous_inst

  set line "chain $chain length [llength $members] [join [lmap {clock count} $clocks { string cat $clock=$count }]]"
  puts "scan: $line"
  puts $report $line
  foreach inst $members {
    puts $report "  [$inst getName] [dict get $domain [$inst getName]]"
  }
}
close $report
puts "scan: $total flops on $chain_count chains, $lockups lockup latches"

global_connect
write_db $design_dir/3_2_stitch.odb
