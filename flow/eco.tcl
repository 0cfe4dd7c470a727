source flow/common.tcl
source flow/hold.tcl
set_thread_count 8

# Three rounds on the routed database, with the clock tree's balance step after
# the first. The first repairs slew, capacitance, setup and hold; the second and
# third repair setup on the coupling bound and hold again, each on the parasitics
# of the previous routing. Each round's routing moves the wires of the nets that it
# routes again: on the trial build ahead of release 1.3's second run, the bound's
# setup was -1.69 ns after the first round, -0.086 ns at 13 endpoints after the
# second, and positive after the third.
set round $::env(ECO_ROUND)
set input [dict get {repair 5_3_route hold 5_4_balance bound 5_5_hold} $round]
set output [dict get {repair 5_4_eco hold 5_5_hold bound 5_6_bound} $round]
set drc_report [dict get {repair route_drc.rpt hold balance_drc.rpt bound eco_hold_drc.rpt} $round]
load_stage $design_dir/$input.odb "" $design_dir/$input
set_layers

# Setup and hold are repaired on the coupling bound, with coupling grounded at twice
# its value on late paths and at zero on early ones. The constraints are read on the
# plain parasitics first, which pick the port reference registers as sign-off does.
set_operating_conditions -analysis_type on_chip_variation
foreach corner {slow fast} {
  read_spef -corner $corner -max $design_dir/${input}_${corner}_late.spef
  read_spef -corner $corner -min $design_dir/${input}_${corner}_early.spef
}

violation_summary $report_dir/eco_${round}_before.txt $report_dir/$drc_report

# cells before the edits, to find what moved
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Slew and capacitance, then setup by sizing alone and hold by delay cells. The
# parasitics are sign-off's at each corner, so the capacitance margin is kept only
# for the antenna diodes that may follow.
# Setup is repaired by sizing and pin swaps, without new or removed buffers, since
# buffer removal can take out hold cells and crashed the resizer here. The input port
# nets are dont_touch, which keeps hold cells off them, and a pin swap on such a net
# stops the resizer (ODB-0373), so the flag is lifted for setup repair alone.
proc repair_setup_swapping {margin} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && ![string match spare_* [$net getName]]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  repair_timing -setup -setup_margin $margin -skip_buffering -skip_buffer_removal -skip_gate_cloning -max_utilization 80
  foreach net $held {
    $net setDoNotTouch 1
  }
}

# weak drivers on the failing paths of the coupling bound
# Sizing alone leaves paths whose gates drive long coupled wires: on the release
# 1.3 run one sg13g2_nand3_1, the kit's only size, drove 64 fF with 0.91 ns of slew.
# Every path that misses the bound by less than the margin is read, and each
# output on it whose slew at the slow corner is over 0.30 ns gets a buf_8 beside
# its driver that takes over all its loads. The parasitics of the split nets are
# known only after routing, so each round does this once, on the previous
# routing's extraction.
proc bound_buffers {margin} {
  global round
  set inserted 0
  set seen [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $margin -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL" || [dict exists $seen [$db_net getName]]} continue
      dict set seen [$db_net getName] 1
      if {[get_property $pin slew_max] <= 0.30} continue
      set driver [sta::sta_to_db_pin $pin]
      if {[[[$driver getInst] getMaster] isBlock]} continue
      lassign [$driver getAvgXY] found x y
      set name eco_${round}_bound_[expr {$inserted + 1}]
      if {[catch {insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$db_net getName]] -location [list [um $x] [um $y]] \
            -buffer_name ${name}_buffer -net_name ${name}_net} message]} {
        puts "eco: no bound buffer on [$db_net getName]: $message"
        continue
      }
      incr inserted
    }
  }
  puts "eco: $inserted buffers after weak drivers on the coupling bound"
}

# wider spacing on the nets of paths near the coupling bound
# Sizing and buffers leave the paths whose delay is mostly coupling: release 1.8
# ended its bound round at -0.194 ns on the read side's pointer paths, after each
# earlier round's routing had moved the wires that the round before had judged.
# Every signal net on a path under the margin takes a rule of double spacing on
# Metal2 to Metal5, which the router keeps when the round routes the net again,
# and which later rounds keep.
proc coupling_spacing {margin} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule coupling_space]
  if {$rule eq "NULL"} {
    create_ndr -name coupling_space -spacing {Metal2:Metal5 *2}
    set rule [$block findNonDefaultRule coupling_space]
  }
  set spaced 0
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                  -slack_max $margin -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] ne "SIGNAL" || [$db_net getNonDefaultRule] ne "NULL"} continue
      $db_net setNonDefaultRule $rule
      incr spaced
    }
  }
  puts "eco: $spaced nets under the coupling spacing rule"
}

# input port paths near their hold margin
# Hold repair stays off the input port nets, which are dont_touch, and on release
# 1.3's second run left rx0_data[0] to input_word0[0]_reg at +0.038 ns, which the
# fill's load on the capture clock, outside sign-off's extraction, took to
# -0.0085 ns. Release 1.8 left dec_ready to u_reader.ready_held_reg at +0.051 ns,
# -0.0016 ns with the fill. In the last round every register input that a data
# input port reaches with less hold slack than the margin, and at least 1 ns of
# setup slack, gets a delay cell in front of it.
proc port_hold_delays {margin} {
  set inserted 0
  # the endpoints are read before any insertion, which leaves the found paths stale
  set pins {}
  set ports [get_ports {rx0_data* rx1_data* rx0_valid rx1_valid dec_ready acm_* reg_*}]
  foreach path [find_timing_paths -path_delay min -from $ports \
                  -group_path_count 512 -endpoint_path_count 1 -slack_max $margin] {
    lappend pins [get_property $path endpoint]
  }
  foreach pin $pins {
    if {[get_property $pin slack_max] < 1.0} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    lassign [$iterm getAvgXY] found x y
    set name eco_port_hold_[expr {$inserted + 1}]
    if {[catch {insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets [$net getName]] -load_pins [list $pin] \
                  -location [list [um $x] [um $y]] -buffer_name ${name}_cell -net_name ${name}_net} message]} {
      puts "eco: no delay cell before [get_full_name $pin]: $message"
      continue
    }
    incr inserted
  }
  puts "eco: $inserted delay cells on input port paths"
}

# SRAM data inputs near their hold margin
# The metal fill loads the SRAM clock and data wires, outside sign-off's extraction:
# on release 1.5 it took codeword_data[54]_reg to u_cwbuf1's A_DIN[54] from +0.037 to
# -0.018 ns at the fast corner. In the last round every SRAM data input with less hold
# slack than the margin, and at least 1 ns of setup slack, gets a delay cell in front
# of it.
proc sram_hold_delays {margin} {
  set inserted 0
  set inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name =~ A_DIN*"]
  # A search leaves the paths of the one before it stale, so the endpoints are
  # read first and their setup slack from the pins.
  set pins {}
  foreach path [find_timing_paths -path_delay min -to $inputs -group_path_count 512 -endpoint_path_count 1 -slack_max $margin] {
    lappend pins [get_property $path endpoint]
  }
  foreach pin $pins {
    if {[get_property $pin slack_max] < 1.0} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    lassign [$iterm getAvgXY] found x y
    set name eco_sram_hold_[expr {$inserted + 1}]
    if {[catch {insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets [$net getName]] -load_pins [list $pin] \
                  -location [list [um $x] [um $y]] -buffer_name ${name}_cell -net_name ${name}_net} message]} {
      puts "eco: no delay cell before [get_full_name $pin]: $message"
      continue
    }
    incr inserted
  }
  puts "eco: $inserted delay cells at SRAM data inputs"
}

remove_fillers
global_route -start_incremental
if {$round eq "repair"} {
  repair_design -slew_margin 10 -cap_margin 15

  # SRAM pins near their own limits
  # repair_design leaves the SRAM pins alone. An input whose slew is over 0.5 ns at
  # the slow corner (the macro allows 0.595 ns) and an output whose load lies over
  # 150 um away get a buffer beside the pin.
  set sram_buffers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {[$iterm isInputSignal]} {
        if {[get_property $pin slew_max] <= 0.5} {
          continue
        }
        set loads [list $pin]
      } else {
        set far 0
        set loads {}
        foreach other [$net getITerms] {
          if {$other eq $iterm} {
            continue
          }
          lassign [$other getAvgXY] found x y
          set far [expr {max($far, [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]])}]
          lappend loads [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
        }
        if {$far <= 150} {
          continue
        }
      }
      incr sram_buffers
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $loads \
        -location [list [um $pin_x] [um $pin_y]] \
        -buffer_name eco_sram_buffer_$sram_buffers -net_name eco_sram_net_$sram_buffers
    }
  }
  puts "eco: $sram_buffers buffers at SRAM pins"

  # slew and capacitance misses that only the routed wires show
  # repair_design judges a net by an estimated wire, which runs straight across the
  # SRAM column where the routed one goes round it. A net whose routed slew or load
  # is still over its limit gets a buf_8 beside its driver.
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set slow_nets [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      # a macro's bus pin keeps its brackets, a flattened register name escapes them
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin eq ""} {
        set pin [get_pins $name]
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict set slow_nets [$net getName] $net
    }
  }
  set slew_buffers 0
  foreach net [dict values $slow_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    # a net that the SRAM pin buffers above already split can refuse a second buffer
    if {[catch {insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -location [list [um $x] [um $y]] \
                  -buffer_name eco_slew_buffer_[expr {$slew_buffers + 1}] -net_name eco_slew_net_[expr {$slew_buffers + 1}]} message]} {
      puts "eco: no slew buffer on [$net getName]: $message"
      continue
    }
    incr slew_buffers
  }
  puts "eco: $slew_buffers buffers for routed slew and capacitance"
  repair_setup_swapping 0.05
}
bound_buffers 0.05
repair_setup_swapping 0.05
if {$round ne "repair"} {
  coupling_spacing 0.15
}
if {$round eq "bound"} {
  port_hold_delays 0.08
  sram_hold_delays 0.08
}
repair_hold 0.03
if {$round ne "repair"} {
  repair_setup_swapping 0.02
}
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

# The incremental router can leave nets under the clock rule broken where it moved
# them aside (DRT-0206), so they are routed again with the rest.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

# clock nets above the leaves that run along Metal2
# The rule keeps these nets on Metal3 to Metal5, and the router leaves them on
# Metal1 and Metal2 to reach the pins, but it may also join two pins in one column
# on Metal2: on release 1.3's first run clk_core_clk_buffer_net_461 ran 24.78 um
# along Metal2 between two leaf buffers. In the last round each such piece of the
# input over 18 um gets a routing blockage on its own track, from 2.5 um inside
# its ends, which the router reads when it loads the design. The router breaks
# ruled nets that it moves aside when run again in the same session (DRT-0206),
# so the blockages are set once, before the round's routing, and removed before
# the database is written. Blocking the 15.5 um pieces as well moved one of them
# to a 21.4 um piece on the next track in a trial, so only the longer ones are
# blocked.
set blockages {}
if {$round eq "bound"} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set inset [expr {int(2.5 * $micron)}]
  set shapes [odb::dbWirePathItr]
  set wire_path [odb::dbWirePath]
  set wire_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    $shapes begin [$net getWire]
    while {[$shapes getNextPath $wire_path]} {
      while {[$shapes getNextShape $wire_shape]} {
        set segment [$wire_shape cget -shape]
        if {[$segment isVia] || [[$segment getTechLayer] getName] ne "Metal2" || [$segment getLength] <= 18 * $micron} continue
        set x1 [$segment xMin]
        set y1 [$segment yMin]
        set x2 [$segment xMax]
        set y2 [$segment yMax]
        if {$y2 - $y1 > $x2 - $x1} {
          set y1 [expr {$y1 + $inset}]
          set y2 [expr {$y2 - $inset}]
        } else {
          set x1 [expr {$x1 + $inset}]
          set x2 [expr {$x2 - $inset}]
        }
        lappend blockages [odb::dbObstruction_create $block [$segment getTechLayer] $x1 $y1 $x2 $y2]
        puts [format "eco: Metal2 blockage for %s (%.2f um) at (%.2f %.2f) (%.2f %.2f)" [$net getName] \
          [expr {double([$segment getLength]) / $micron}] [expr {double($x1) / $micron}] [expr {double($y1) / $micron}] \
          [expr {double($x2) / $micron}] [expr {double($y2) / $micron}]]
      }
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

detailed_route -output_drc $report_dir/eco_${round}_drc.rpt -droute_end_iter 64 -verbose 1

# antennas of the rerouted nets
# A rerouted net can break the rule again after its diode, so the repair runs up to
# three times.
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_placement
  detailed_route -output_drc $report_dir/eco_${round}_drc.rpt -droute_end_iter 64 -verbose 1
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_antennas -report_file $report_dir/eco_${round}_antennas.rpt
check_placement -verbose

global_connect
write_db $design_dir/$output.odb
