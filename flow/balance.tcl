source flow/common.tcl
set_thread_count 8

# The branches are balanced on the routed wires, since the tree stage's estimate
# misjudged single branches by up to 0.1 ns. Skew is measured as the clock report
# measures it, at the slow corner alone, as the mean of early and late arrival.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib $corner_libs(slow) {
  read_liberty $lib
}
# The step runs between the two ECO rounds, on the repair round's routed database,
# so that the hold round alone follows it.
set input 5_4_eco
set output 5_4_balance
read_db $design_dir/$input.odb
set_rc
set ::clock_tree_built 1
read_sdc $func_sdc
set_dont_use $::dont_use
read_spef $design_dir/${input}_slow.spef
set_propagated_clock [all_clocks]
set_layers
set block [ord::get_db_block]

# tree above every core_clk clock pin
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

set register_pins {}
set sram_pins {}
set below [dict create]
foreach pin [all_registers -clock_pins] {
  if {"core_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $pin
  } else {
    lappend register_pins $pin
  }
  set inst [driver_of $iterm]
  while {$inst ne ""} {
    if {[regexp {^clk_core_clk_(trunk|region|tap|drive|buffer|leaf)_} [$inst getName]]} {
      dict lappend below [$inst getName] $pin
    }
    set input [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set inst [driver_of [$inst findITerm $input]]
  }
}

proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# skew over the registers, and the SRAM clock pins' lead on their mean
proc measure {} {
  global register_pins sram_pins
  set values [lmap pin $register_pins { latency $pin }]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set leads [lmap pin $sram_pins { expr {$mean - [latency $pin]} }]
  list [expr {$high - $low}] $low $high $mean $leads
}

# The nets above the leaves are held to 0.20 ns of slew at the slow corner. They
# are routed again after the sizing, which raised one tap net past the bound to
# 0.208 ns on a trial layout, so each step keeps 10 ps under it.
proc slew_ok {name} {
  set net [get_nets -of_objects [get_pins $name/X]]
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin slew_max] > 0.19} {
      return 0
    }
  }
  return 1
}

# worst slew on the nets above the leaves, which carry the clock rule
proc upper_slew {} {
  set worst 0.0
  set where ""
  foreach net [get_nets *] {
    if {[[sta::sta_to_db_net $net] getNonDefaultRule] eq "NULL"} continue
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin slew_max] > $worst} {
        set worst [get_property $pin slew_max]
        set where [get_full_name $pin]
      }
    }
  }
  format "slew above the leaves %.3f at %s" $worst $where
}

# distance of an SRAM lead outside 0.31 to 0.49 ns
proc outside {lead} {
  expr {max(0.0, 0.31 - $lead, $lead - 0.49)}
}

# latest registers
# The branches that the tree stage made small, such as the ungated branch of the
# reset and crossing registers (buf_1 drivers on wires of up to 100 um), move most
# when the ECO rounds route their nets again: on the release 1.3 run their registers
# came 0.065 ns later after the repair round and set the skew. Their buffers are
# made larger one step at a time, the step that lowers the skew most first, while
# the slew and lead rules below hold. A larger cell may not fit in its place, so the
# cells are legalised again before routing.
set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
set report [open $report_dir/balance.txt w]
lassign [measure] skew low high mean leads
puts $report [format "before: skew %.3f min %.3f max %.3f mean %.3f SRAM leads %s, %s" $skew $low $high $mean \
  [join [lmap lead $leads { format %.3f $lead }]] [upper_slew]]
set start_skew $skew
set original [dict create]
set steps 0
for {set up 0} {$up < 30} {incr up} {
  lassign [measure] skew low high mean leads
  set choices [dict create]
  foreach pin $register_pins {
    if {[latency $pin] < $high - 0.02} continue
    set inst [driver_of [sta::sta_to_db_pin $pin]]
    while {$inst ne ""} {
      if {[regexp {^clk_core_clk_(drive|buffer|leaf)_} [$inst getName]]} {
        dict set choices [$inst getName] 1
      }
      set input [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set inst [driver_of [$inst findITerm $input]]
    }
  }
  set best ""
  foreach name [dict keys $choices] {
    set master [[[$block findInst $name] getMaster] getName]
    if {![dict exists $larger $master]} continue
    replace_cell $name [dict get $larger $master]
    lassign [measure] trial_skew trial_low trial_high trial_mean trial_leads
    set leads_ok 1
    foreach lead $trial_leads now $leads {
      if {[outside $lead] > [outside $now]} {
        set leads_ok 0
      }
    }
    if {$trial_skew < $skew - 0.002 && $leads_ok && [slew_ok $name] && ($best eq "" || $trial_skew < [lindex $best 1])} {
      set best [list $name $trial_skew]
    }
    replace_cell $name $master
  }
  if {$best eq ""} break
  lassign $best name trial_skew
  set master [[[$block findInst $name] getMaster] getName]
  if {![dict exists $original $name]} {
    dict set original $name $master
  }
  replace_cell $name [dict get $larger $master]
  incr steps
  puts $report [format "%s %s to %s: skew %.3f" $name $master [dict get $larger $master] $trial_skew]
}

# sizing
# The tree's buffers are made smaller one step at a time where that lifts the
# registers that arrive more than 0.20 ns before the latest one. Each step is the
# one that lifts them most, measured below the cell, and it is kept only while no
# register below comes later than the latest one, the net that the cell drives
# stays below 0.19 ns of slew, and each SRAM clock pin's lead on the register mean
# stays within 0.31 to 0.49 ns or comes no further out. A smaller cell fits in the
# place of the larger one.
set smaller {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_1}
lassign [measure] skew low high mean leads
set latest $high
set bound [expr {$latest - 0.20}]
set count [llength $register_pins]

proc shortfall {pins} {
  global bound
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + max(0.0, $bound - [latency $pin])}]
  }
  return $sum
}

while 1 {
  set choices [dict create]
  foreach pin $register_pins {
    if {[latency $pin] >= $bound} continue
    set inst [driver_of [sta::sta_to_db_pin $pin]]
    while {$inst ne ""} {
      if {[dict exists $below [$inst getName]]} {
        dict set choices [$inst getName] 1
      }
      set input [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set inst [driver_of [$inst findITerm $input]]
    }
  }

  set best ""
  foreach name [dict keys $choices] {
    set master [[[$block findInst $name] getMaster] getName]
    if {![dict exists $smaller $master]} continue
    set pins [dict get $below $name]
    set registers [lmap pin $pins { if {$pin in $sram_pins} continue; set pin }]
    set before_sum [shortfall $registers]
    set before [lmap pin $pins { latency $pin }]
    replace_cell $name [dict get $smaller $master]
    set after [lmap pin $pins { latency $pin }]
    set gain [expr {$before_sum - [shortfall $registers]}]
    set shift 0.0
    set late 0.0
    foreach pin $pins old $before new $after {
      if {$pin ni $sram_pins} {
        set shift [expr {$shift + $new - $old}]
        set late [expr {max($late, $new)}]
      }
    }
    set leads_ok 1
    set trial_leads {}
    foreach pin $sram_pins now $leads {
      set index [lsearch -exact $pins $pin]
      set moved [expr {$index < 0 ? 0.0 : [lindex $after $index] - [lindex $before $index]}]
      set lead [expr {$now + $shift / $count - $moved}]
      lappend trial_leads $lead
      if {[outside $lead] > [outside $now]} {
        set leads_ok 0
      }
    }
    if {$gain > 0.001 && $late <= $latest && $leads_ok && [slew_ok $name] && ($best eq "" || $gain > [lindex $best 1])} {
      set best [list $name $gain $trial_leads]
    }
    replace_cell $name $master
  }
  if {$best eq ""} break

  lassign $best name gain leads
  set master [[[$block findInst $name] getMaster] getName]
  if {![dict exists $original $name]} {
    dict set original $name $master
  }
  replace_cell $name [dict get $smaller $master]
  incr steps
  puts $report [format "%s %s to %s: %.3f ns less shortfall" $name $master [dict get $smaller $master] $gain]
}
# ungated buffers
# The root, trunk drivers, region buffers and taps toggle in every cycle at any
# load. Each is then made smaller, one step at a time and largest first, while
# the skew stays within 0.22 ns and the slew and lead rules above hold.
set ungated [lsort -dictionary [lmap inst [$block getInsts] {
  if {[regexp {^clk_core_clk_(root|trunk|region|tap)_} [$inst getName]]} { $inst getName } else { continue }
}]]
set changed 1
while {$changed} {
  set changed 0
  foreach level {root trunk region tap} {
    foreach name [lsearch -all -inline $ungated clk_core_clk_${level}_*] {
      set master [[[$block findInst $name] getMaster] getName]
      if {![dict exists $smaller $master]} continue
      replace_cell $name [dict get $smaller $master]
      lassign [measure] trial_skew trial_low trial_high trial_mean trial_leads
      set leads_ok 1
      foreach lead $trial_leads now $leads {
        if {[outside $lead] > [outside $now]} {
          set leads_ok 0
        }
      }
      if {$trial_skew <= 0.22 && $leads_ok && [slew_ok $name]} {
        if {![dict exists $original $name]} {
          dict set original $name $master
        }
        set leads $trial_leads
        incr steps
        set changed 1
        puts $report [format "%s %s to %s: skew %.3f" $name $master [dict get $smaller $master] $trial_skew]
      } else {
        replace_cell $name $master
      }
    }
  }
}

lassign [measure] skew low high mean leads
puts $report [format "after: skew %.3f min %.3f max %.3f mean %.3f SRAM leads %s, %s" $skew $low $high $mean \
  [join [lmap lead $leads { format %.3f $lead }]] [upper_slew]]
close $report
puts [format "balance: %d steps, skew %.3f to %.3f ns on the routed wires" $steps $start_skew $skew]

# reroute the nets of the resized cells
# The sizes are set again once the router follows the edits. The cells are
# legalised again, the nets of every resized or moved cell are routed again, and
# fillers close the room that the smaller cells leave.
set final_masters [dict create]
dict for {name master} $original {
  dict set final_masters $name [[[$block findInst $name] getMaster] getName]
  replace_cell $name $master
}
remove_fillers
global_route -start_incremental
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
dict for {name master} $final_masters {
  replace_cell $name $master
}
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $final_masters $name] && [dict get $places $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# An incremental run of the router has broken nets under the clock rule that it
# moved aside without having to route them (DRT-0206), so every such net is routed
# again here.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "balance: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $report_dir/balance_drc.rpt -droute_end_iter 64 -verbose 1

if {[check_antennas]} {
  repair_antennas
  detailed_placement
  detailed_route -output_drc $report_dir/balance_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_antennas -report_file $report_dir/balance_antennas.rpt
check_placement -verbose

global_connect
write_db $design_dir/$output.odb
