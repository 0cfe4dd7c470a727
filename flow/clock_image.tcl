source flow/common.tcl
read_views
read_db $::env(IMAGE_ODB)

# The clock tree as lines from each driver to its loads over the core and the
# SRAMs, coloured by the region buffer that the driver hangs from. Root and trunk
# are black, cfg_clk is grey. The picture is written as ImageMagick drawing
# commands (MVG), since its SVG reader draws every line black.
set block [ord::get_db_block]
set die [$block getDieArea]
set scale 0.5
set height [expr {[um [$die yMax]] * $scale}]
proc point {x y} {
  global scale height
  format "%.1f,%.1f" [expr {[um [expr {int($x)}]] * $scale}] [expr {$height - [um [expr {int($y)}]] * $scale}]
}

proc output_of {inst} {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    return [$inst findITerm GCLK]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# colour of every tree driver, handed down from each region buffer
set palette {#d62728 #1f77b4 #2ca02c #ff7f0e #9467bd #8c564b #e377c2 #17becf}
set colour [dict create]
set regions [lsort [lmap inst [$block getInsts] { if {[string match clk_core_clk_region_* [$inst getName]]} { $inst getName } else { continue } }]]
foreach name $regions {
  set pending [list [$block findInst $name]]
  set hue [lindex $palette [expr {[lsearch $regions $name] % [llength $palette]}]]
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    dict set colour [$inst getName] $hue
    set output [output_of $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && ([string match clk_* [[$iterm getInst] getName]]
          || [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1")} {
        lappend pending [$iterm getInst]
      }
    }
  }
}

set mvg [open $::env(IMAGE_MVG) w]
puts $mvg [format "viewbox 0 0 %.0f %.0f" [expr {[um [$die xMax]] * $scale}] $height]
puts $mvg "fill white"
puts $mvg [format "rectangle 0,0 %.0f,%.0f" [expr {[um [$die xMax]] * $scale}] $height]
puts $mvg "fill #eeeeee"
puts $mvg "stroke #888888"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $mvg "rectangle [point [$box xMin] [$box yMax]] [point [$box xMax] [$box yMin]]"
  }
}
puts $mvg "fill none"

# lower levels first, so that the trunk is drawn on top
foreach level {leaf buffer drive gate sram tap region trunk root} {
  set width [expr {$level in {leaf buffer} ? 0.5 : ($level in {trunk root} ? 2.0 : 1.2)}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$level eq "gate"} {
      if {$master ne "sg13g2_slgcp_1"} continue
    } elseif {![string match clk_*_${level}_* $name] || [string match *_tie_* $name]} {
      continue
    }
    set output [output_of $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    lassign [$output getAvgXY] found x0 y0
    if {!$found} continue
    if {[dict exists $colour $name]} {
      set stroke [dict get $colour $name]
    } elseif {[string match clk_cfg_clk_* $name]} {
      set stroke #999999
    } elseif {$level eq "gate" && [string match clk_cfg_clk_* [[[$inst findITerm CLK] getNet] getName]]} {
      set stroke #999999
    } else {
      set stroke black
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      puts $mvg [format "stroke %s\nstroke-width %.1f\nline %s %s" "'$stroke'" $width [point $x0 $y0] [point $x $y]]
    }
  }
}
close $mvg
