source flow/common.tcl
set_thread_count 8
load_stage $design_dir/3_place.odb
free_test_ports
set_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

# regions
# The SRAM column splits the core into the regions west and east of it and the
# channels between its SRAMs, named A, B and on from the north.
set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else { continue } }]
set column_left [tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] xMin }]]
set column_right [tcl::mathfunc::max {*}[lmap inst $srams { [$inst getBBox] xMax }]]
set boxes [lsort -integer -decreasing -index 0 [lmap inst $srams { list [[$inst getBBox] yMin] [[$inst getBBox] yMax] }]]
set channels {}
set letters {A B C D}
foreach upper [lrange $boxes 0 end-1] lower [lrange $boxes 1 end] {
  set bottom [lindex $lower 1]
  set top [lindex $upper 0]
  if {[um [expr {$top - $bottom}]] >= 20} {
    lappend channels [list [lindex $letters [llength $channels]] $bottom $top]
  }
}
puts "cts: column [um $column_left] to [um $column_right] um, channels [lmap channel $channels { lindex $channel 0 }]"

proc region_of {x y} {
  global column_left column_right channels
  if {$x < $column_left} {
    return west
  }
  if {$x > $column_right} {
    return east
  }
  # an SRAM pin belongs to the channel that it faces
  set nearest ""
  foreach channel $channels {
    lassign $channel name bottom top
    set distance [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $name
      set best $distance
    }
  }
  return $nearest
}

# clustering
# Loads are split by recursive bisection along the longer side of their bounding
# box until each group has at most size loads and spans at most span um (width plus
# height). Each load is {iterm x y}.
proc span_of {loads} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  list $width $height
}

proc cluster {loads size span} {
  set count [llength $loads]
  lassign [span_of $loads] width height
  if {$count <= $size && [um [expr {$width + $height}]] <= $span} {
    return [list $loads]
  }
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set cut [expr {int(round(double($count) * ($parts / 2) / $parts))}]
  concat [cluster [lrange $sorted 0 [expr {$cut - 1}]] $size $span] [cluster [lrange $sorted $cut end] $size $span]
}

proc centre {loads} {
  set count [llength $loads]
  set x [expr {round([tcl::mathop::+ 0.0 {*}[lmap load $loads { lindex $load 1 }]] / $count)}]
  set y [expr {round([tcl::mathop::+ 0.0 {*}[lmap load $loads { lindex $load 2 }]] / $count)}]
  list $x $y
}

proc load_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  list $iterm $x $y
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A driver is placed at the centre of its loads and takes them onto a net of its
# own. The returned load is the driver's input.
set driver_count 0
proc add_driver {master prefix loads {location ""}} {
  global block db driver_count
  incr driver_count
  set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$driver_count]
  set net [clock_net ${prefix}_net_$driver_count]
  [$inst findITerm X] connect $net
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  if {$location eq ""} {
    set location [centre $loads]
  }
  place_at $inst {*}$location
  return [list [$inst findITerm A] {*}$location]
}

# hub
# Over the SRAMs Metal1 to Metal4 are blocked and Metal5 runs east to west, so a wire
# can cross the column only horizontally. A branch between the column and another
# channel or the core beside it turns north or south beside the column's nearer edge.
proc in_sram {x y} {
  global column_left column_right channels
  if {$x <= $column_left || $x >= $column_right} {
    return 0
  }
  foreach channel $channels {
    if {$y > [lindex $channel 1] && $y < [lindex $channel 2]} {
      return 0
    }
  }
  return 1
}

# a vertical wire at x from y0 to y1 stays outside the SRAMs
proc vertical_free {x y0 y1} {
  global column_left column_right channels
  if {$x <= $column_left || $x >= $column_right} {
    return 1
  }
  foreach channel $channels {
    lassign $channel name bottom top
    if {min($y0, $y1) > $bottom && max($y0, $y1) < $top} {
      return 1
    }
  }
  return 0
}

proc branch_length {x0 y0 x1 y1} {
  global column_left column_right
  if {[vertical_free $x0 $y0 $y1] || [vertical_free $x1 $y0 $y1]} {
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
  }
  set left [expr {abs($x0 - $column_left) + abs($y0 - $y1) + abs($x1 - $column_left)}]
  set right [expr {abs($x0 - $column_right) + abs($y0 - $y1) + abs($x1 - $column_right)}]
  expr {min($left, $right)}
}

proc find_hub {loads} {
  global block
  set core [$block getCoreArea]
  set grid 10000
  set best ""
  for {set x [expr {[$core xMin] + $grid}]} {$x < [$core xMax]} {incr x $grid} {
    for {set y [expr {[$core yMin] + $grid}]} {$y < [$core yMax]} {incr y $grid} {
      # rows stop 10 um short of the SRAMs
      if {[in_sram [expr {$x - 10000}] [expr {$y - 10000}]] || [in_sram [expr {$x + 10000}] [expr {$y - 10000}]]
          || [in_sram [expr {$x - 10000}] [expr {$y + 10000}]] || [in_sram [expr {$x + 10000}] [expr {$y + 10000}]]} {
        continue
      }
      set lengths [lmap load $loads { branch_length $x $y [lindex $load 1] [lindex $load 2] }]
      set longest [tcl::mathfunc::max {*}$lengths]
      set spread [expr {$longest - [tcl::mathfunc::min {*}$lengths]}]
      if {$best eq "" || $longest < [lindex $best 0] || ($longest == [lindex $best 0] && $spread < [lindex $best 1])} {
        set best [list $longest $spread $x $y]
      }
    }
  }
  puts [format "cts: hub at %.0f, %.0f um, branches of %.0f um at most" [um [lindex $best 2]] [um [lindex $best 3]] [um [lindex $best 0]]]
  lrange $best 2 3
}

# clock network as synthesized
# Each clock port drives its clock gates, the ungated registers and the SRAM clock
# pins directly. The SRAM clock pins are taken off here and get a driver of their
# own in the tree.
proc input_loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }
}

set sram_clock [dict create]
foreach inst $srams {
  set iterm [$inst findITerm A_CLK]
  dict set sram_clock [$inst getName] [$iterm getNet]
  $iterm disconnect
}

set gate_master sg13g2_slgcp_1

# Spans (width plus height) of a leaf cluster, of the leaves under a gate buffer, of
# the gate buffers under a gate and of the gates under a tap keep each net's wire
# delay within about 20 ps. Leaves of 70 um take 6,300 um2 fewer buffers than leaves
# of 50 um, with the registers' arrivals after the tree spread as before.
set leaf_span 70
set buffer_span 300
set gate_span 800
set tap_span 400
set region_span 700
set plan [open $report_dir/cts_plan.txt w]
set hubs {}
foreach clock {core_clk cfg_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  set gates {}
  set free {}
  foreach iterm [input_loads $port_net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $gate_master} {
      lappend gates $inst
    } else {
      lappend free [load_of $iterm]
    }
  }

  # below the gates
  # The registers of each gate are clustered into leaves per region, leaves under
  # gate buffers and gate buffers under one buf_16 at the gate output. Every group of
  # up to 8 gate buffers after the first gets a clone of the gate, so that each
  # region has gates of its own and every gate stands at the centre of its
  # registers.
  proc below_gate {clock loads} {
    global leaf_span buffer_span gate_span
    set leaves [lmap sinks [cluster $loads 8 $leaf_span] { add_driver sg13g2_buf_4 clk_${clock}_leaf $sinks }]
    set buffers [lmap group [cluster $leaves 8 $buffer_span] { add_driver sg13g2_buf_8 clk_${clock}_buffer $group }]
    cluster $buffers 8 $gate_span
  }

  proc drive_from {output group} {
    global clock
    set location [centre $group]
    set driver [add_driver sg13g2_buf_16 clk_${clock}_drive $group $location]
    [lindex $driver 0] disconnect
    [lindex $driver 0] connect [$output getNet]
    return $location
  }

  set drivers {}
  set clone_count 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set by_region [dict create]
    foreach iterm [input_loads $gated_net] {
      if {[[[$iterm getInst] getMaster] getName] eq $gate_master} {
        error "cts: the clock gate [[$iterm getInst] getName] is driven by [$gate getName]"
      }
      set load [load_of $iterm]
      dict lappend by_region [region_of {*}[lrange $load 1 2]] $load
    }
    set first 1
    dict for {region loads} $by_region {
      foreach group [below_gate $clock $loads] {
        if {$first} {
          set inst $gate
          set first 0
        } else {
          incr clone_count
          set inst [odb::dbInst_create $block [$db findMaster $gate_master] [$gate getName]_clone_$clone_count]
          foreach pin {GATE SCE} {
            [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
          }
          [$inst findITerm CLK] connect $port_net
          [$inst findITerm GCLK] connect [clock_net [$gated_net getName]_clone_$clone_count]
        }
        place_at $inst {*}[drive_from [$inst findITerm GCLK] $group]
        dict lappend drivers $region [load_of [$inst findITerm CLK]]
      }
    }
  }

  # ungated registers
  # They get a clock gate held open, so that their branch has the same cells and
  # delays as a gated one.
  set free_count 0
  set by_region [dict create]
  foreach load $free {
    dict lappend by_region [region_of {*}[lrange $load 1 2]] $load
  }
  dict for {region loads} $by_region {
    foreach group [below_gate $clock $loads] {
      incr free_count
      set inst [odb::dbInst_create $block [$db findMaster $gate_master] clk_${clock}_open_$free_count]
      set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_hi 0]] clk_${clock}_open_tie_$free_count]
      set tie_net [odb::dbNet_create $block clk_${clock}_open_tie_net_$free_count]
      [$tie findITerm [lindex $tie_hi 1]] connect $tie_net
      [$inst findITerm GATE] connect $tie_net
      [$inst findITerm SCE] connect $tie_net
      [$inst findITerm CLK] connect $port_net
      [$inst findITerm GCLK] connect [clock_net clk_${clock}_open_net_$free_count]
      set location [drive_from [$inst findITerm GCLK] $group]
      place_at $inst {*}$location
      place_at $tie {*}$location
      dict lappend drivers $region [load_of [$inst findITerm CLK]]
    }
  }

  # SRAM clock pins
  # Each SRAM gets a buf_1 at the depth of the gates and a buf_4 at its clock pin,
  # fed from a tap like a gate. The pin then sees the clock two cells after the tap,
  # about 0.4 ns ahead of the registers behind the gates' three, which gives the
  # SRAM read path that margin.
  foreach inst $srams {
    if {[dict get $sram_clock [$inst getName]] ne $port_net} {
      continue
    }
    set load [load_of [$inst findITerm A_CLK]]
    set input [add_driver sg13g2_buf_4 clk_${clock}_sram [list $load] [lrange $load 1 2]]
    set input [add_driver sg13g2_buf_1 clk_${clock}_sram [list $input] [lrange $load 1 2]]
    dict lappend drivers [region_of {*}[lrange $load 1 2]] $input
  }

  # cfg_clk has its registers around its pin, so its gate-level cells form one region
  if {$clock eq "cfg_clk"} {
    set drivers [dict create pin [concat {*}[dict values $drivers]]]
  }

  # taps and region buffers
  # Taps take at most 7 gate-level cells, which leaves room on each tap net for an
  # SRAM clock pin. A buf_16 per region gathers at most 8 taps.
  set trunk_loads {}
  dict for {region loads} $drivers {
    set taps [lmap group [cluster $loads 7 $tap_span] { add_driver sg13g2_buf_8 clk_${clock}_tap $group }]
    # a region of one tap needs no region buffer
    if {[llength $taps] == 1} {
      set region_buffers $taps
    } else {
      set region_buffers [lmap group [cluster $taps 8 $region_span] { add_driver sg13g2_buf_16 clk_${clock}_region $group }]
    }
    puts $plan "$clock $region: [llength $loads] gate-level cells, [llength $taps] taps, [expr {[llength $taps] == 1 ? 0 : [llength $region_buffers]}] region buffers"
    dict set trunk_loads $region $region_buffers
  }

  # trunk
  # The root buffer sits at the clock pin. For core_clk one trunk driver per region
  # buffer stands at the hub, the point outside the SRAMs whose longest branch is
  # shortest. cfg_clk has its registers around its pin, and its root drives its
  # region buffers directly.
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {[$core yMax] - 2000}]
  if {$clock eq "core_clk"} {
    set hub [find_hub [concat {*}[dict values $trunk_loads]]]
  } else {
    set hub [list $pin_x [expr {$pin_y - 10000}]]
  }
  set trunk {}
  dict for {region loads} $trunk_loads {
    foreach load $loads {
      lassign $load iterm x y
      set length [um [branch_length {*}$hub $x $y]]
      if {$clock eq "core_clk"} {
        lappend trunk [add_driver sg13g2_buf_16 clk_${clock}_trunk [list $load] $hub]
      } else {
        lappend trunk $load
      }
      puts $plan [format "%s %s: branch from the hub to %s, %.0f um" $clock $region [[$iterm getInst] getName] $length]
    }
  }
  if {[llength $trunk] > 8} {
    error "cts: the $clock root would drive [llength $trunk] branches"
  }
  set root [add_driver sg13g2_buf_16 clk_${clock}_root $trunk [list $pin_x $pin_y]]
  [lindex $root 0] disconnect
  [lindex $root 0] connect $port_net
  if {[llength [input_loads $port_net]] != 1} {
    error "cts: $clock still drives [llength [input_loads $port_net]] loads besides the root buffer"
  }
  puts $plan "$clock: [llength $gates] gates and $clone_count clones, [llength $free] ungated sinks under $free_count open gates"
}
close $plan
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement


# arrivals by region
proc arrival_report {file} {
  set out [open $file w]
  foreach clock [all_clocks] {
    set by_region [dict create]
    foreach pin [all_registers -clock_pins] {
      if {[get_name $clock] ni [lmap item [get_property $pin clocks] { get_name $item }]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      lassign [$iterm getAvgXY] found x y
      dict lappend by_region [region_of $x $y] [get_property $pin arrival_max_rise]
    }
    set all {}
    dict for {region values} $by_region {
      lappend all {*}$values
      puts $out [format "%s %-5s registers %4d min %.3f mean %.3f max %.3f" [get_name $clock] $region [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    }
    puts $out [format "%s all   registers %4d min %.3f max %.3f skew %.3f" [get_name $clock] [llength $all] \
      [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
  close $out
}
arrival_report $report_dir/cts_arrival_placed.txt

# SRAM clock pins against the register mean
lassign [::clock_arrival::measure core_clk] clock_name register_pins means
set mean [dict get $means slow]
foreach inst $srams {
  set pin [get_pins [$inst getName]/A_CLK]
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  puts [format "cts: %s clock pin at %.3f ns, %.3f ns ahead of the register mean" [$inst getName] $arrival [expr {$mean * 1e9 - $arrival}]]
}

# timing after the tree
# The constraints are read again with the tree built, so port delays count from the
# mean register arrival.
set ::clock_tree_built 1
read_sdc $func_sdc
free_test_ports
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement
repair_setup 2
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup > $report_dir/cts_skew.rpt
report_clock_latency > $report_dir/cts_latency.rpt
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 -format end -digits 3 > $report_dir/cts_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end -digits 3 > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
set summary [open $report_dir/cts_summary.txt w]
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set wns [expr {1e9 * [sta::worst_slack_scene $corner $side]}]
    set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner $side]}]
    puts $summary [format "%s %s wns %.3f tns %.3f" $corner $check $wns $tns]
  }
}
close $summary
report_design_area

# clock nets above the leaves
# Every net of the tree whose loads are all tree buffers or clock gates (root,
# trunk, region, tap, gate and gate-buffer nets) is routed at double width and
# double spacing, which lowers its resistance and its coupling. The global router
# holds these nets, and no leaf net, to the clock layers of set_layers. The rule
# doubles Metal2 as well, so that the detailed router climbs from a Metal1 pin to
# Metal3 at once rather than run along Metal2, which it did for up to 29 um at
# the default width there.
create_ndr -name clock_double -width {Metal1 *1 Metal2:Metal5 *2 TopMetal1:TopMetal2 *1} \
  -spacing {Metal2:Metal5 *2}
set clock_rule [$block findNonDefaultRule clock_double]
set upper_nets 0
foreach clock {core_clk cfg_clk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set leaf 0
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|slgcp)_} [[$inst getMaster] getName]]} {
        set leaf 1
        continue
      }
      set output [$inst findITerm [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]]
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
    if {!$leaf} {
      $net setNonDefaultRule $clock_rule
      incr upper_nets
    }
  }
}
puts "cts: $upper_nets clock nets above the leaves under [$clock_rule getName]"

# clock tree sizing
# The branches below the gates held open toggle in every cycle at any load and
# drive only the few registers that the specification clocks in every cycle. Level
# by level, all their buffers are made one size smaller at once, and a step is
# taken back where the latest register below the buffer comes within 40 ps of the
# latest register overall or where its net's slew exceeds 0.18 ns, at the slow
# corner on global-route parasitics. Trunk drivers and taps keep their size,
# because a weaker driver on a long net came out up to 140 ps later once global
# routing after the repair had chosen its layers, which widened the skew. A
# swapped cell leaves its nets without parasitics, so they are estimated again
# after each step.
pin_access
global_route -congestion_iterations 30
estimate_parasitics -global_routing
set tree_block [ord::get_db_block]
set smaller {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_1}

proc tree_driver {iterm} {
  set net [$iterm getNet]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

proc latest {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]
}

set below [dict create]
set ungated [dict create]
set register_pins {}
foreach pin [all_registers -clock_pins] {
  if {"core_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
  set iterm [sta::sta_to_db_pin $pin]
  set is_sram [[[$iterm getInst] getMaster] isBlock]
  if {!$is_sram} {
    lappend register_pins $pin
  }
  set inst [tree_driver $iterm]
  set branch {}
  while {$inst ne ""} {
    if {!$is_sram} {
      dict lappend below [$inst getName] $pin
    }
    if {[string match clk_core_clk_open_* [$inst getName]]} {
      foreach name $branch {
        dict set ungated $name 1
      }
    }
    lappend branch [$inst getName]
    set input [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set inst [tree_driver [$inst findITerm $input]]
  }
}
set overall [latest $register_pins]

proc sizing_holds {name} {
  global below overall
  if {[latest [dict get $below $name]] > $overall - 0.040} {
    return 0
  }
  set output [get_pins $name/X]
  foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
    if {[get_property $pin slew_max] > 0.18} {
      return 0
    }
  }
  return 1
}

set resized 0
foreach level {drive buffer leaf} {
  set names [lsearch -all -inline [dict keys $below] clk_core_clk_${level}_*]
  set settled {}
  while 1 {
    set steps {}
    foreach name $names {
      if {$name in $settled} continue
      set size [[$tree_block findInst $name] getMaster]
      if {![dict exists $smaller [$size getName]]} continue
      if {![dict exists $ungated $name]} continue
      if {[latest [dict get $below $name]] > $overall - 0.040} continue
      lappend steps $name [$size getName]
    }
    if {![llength $steps]} break
    foreach {name size} $steps {
      replace_cell $name [dict get $smaller $size]
    }
    estimate_parasitics -global_routing
    set undone 0
    foreach {name size} $steps {
      if {[sizing_holds $name]} {
        incr resized
      } else {
        replace_cell $name $size
        lappend settled $name
        incr undone
      }
    }
    if {$undone} {
      estimate_parasitics -global_routing
    }
  }
}
puts [format "clock tree sizing: %d steps down, latest register %.3f ns, now %.3f ns" $resized $overall [latest $register_pins]]
detailed_placement
check_placement -verbose

global_connect
write_db $design_dir/4_cts.odb
