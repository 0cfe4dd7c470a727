source flow/common.tcl
set_thread_count 8

read_views
read_verilog $design_dir/synth.v
link_design $design
set_rc
read_sdc $func_sdc
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]

# ties and synthesis buffers
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers

# core area
# Standard cells are counted with their scan twins, because the flops are swapped
# before placement and the utilization must hold for the scan netlist.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [$db findMaster [dict get $scan_twins $name]]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# The core holds the frozen design's 1,033,348 um2 of cells and macros at 56%, 3:2,
# in whole rows and sites (293 rows of 3,461) within the die limit of 1,906,000 um2.
set site [[$db findLib sg13g2_stdcell] findSite CoreSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_width 1661.28
set core_height 1107.54

# The margins are whole numbers of sites and rows, so the rows and the pins stay on
# the track grid.
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, planned routed utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area * $area_growth + $macro_area) / ($core_width * $core_height)}]]

# routing tracks on the cell grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macro column
# The four SRAMs stand in one column east of centre, the west region taking the larger
# share of the remaining width for the input, correlator and estimator logic. Channel A
# (deskew read and lanes) gets the larger share of the free height, channel B the rest.
proc sram_of {pattern} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { set inst } else { continue }
  }]
  if {[llength $found] != 1} {
    error "expected one SRAM matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set deskew0 [sram_of *u_deskew0*]
set deskew1 [sram_of *u_deskew1*]
set cwbuf0 [sram_of *u_cwbuf0*]
set cwbuf1 [sram_of *u_cwbuf1*]
set macro_width [um [[$deskew0 getMaster] getWidth]]
set deskew_height [um [[$deskew0 getMaster] getHeight]]
set cwbuf_height [um [[$cwbuf0 getMaster] getHeight]]

set halo 10.0
set west_share 0.6
set channel_a_share 0.6
set back_gap [expr {2 * $row_height}]

set column_x [expr {$margin_x + round($west_share * ($core_width - $macro_width) / $site_width) * $site_width}]
set free_height [expr {$core_height - 2 * $deskew_height - 2 * $cwbuf_height - $back_gap}]
set channel_b [expr {round((1.0 - $channel_a_share) * $free_height / $row_height) * $row_height}]
set channel_a [expr {$free_height - $channel_b}]

# The edge SRAMs are flush with the core, and the inner two start on a row boundary.
proc on_row {y} {
  global margin_y row_height
  return [expr {$margin_y + ceil(($y - $margin_y) / $row_height - 1e-6) * $row_height}]
}
set cwbuf1_y $margin_y
set cwbuf0_y [on_row [expr {$cwbuf1_y + $cwbuf_height + $channel_b}]]
set deskew1_y [on_row [expr {$cwbuf0_y + $cwbuf_height + $back_gap}]]
set deskew0_y [expr {$margin_y + $core_height - $deskew_height}]
set channel_b [expr {$cwbuf0_y - $cwbuf1_y - $cwbuf_height}]
set channel_a [expr {$deskew0_y - $deskew1_y - $deskew_height}]
puts [format "floorplan: column at x %.2f, channel A %.2f um, channel B %.2f um" $column_x $channel_a $channel_b]

foreach {inst y orient} [list $cwbuf1 $cwbuf1_y MX $cwbuf0 $cwbuf0_y R0 $deskew1 $deskew1_y MX $deskew0 $deskew0_y R0] {
  place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# tapless rows, cut around the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins
# Every pin keeps the layer, size and place along its edge of the release 1.2
# abstract, read from the committed table of its LEF. North and east pins move out
# with their edges.
set pin_table [open tests/lef_compare/release-1.2.tsv]
set pins 0
while {[gets $pin_table line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "pin"} {
    set signal([lindex $fields 2]) [expr {[lindex $fields 4] eq "SIGNAL"}]
  }
  if {[lindex $fields 0] ne "rect"} continue
  lassign $fields - name - layer x1 y1 x2 y2
  if {!$signal($name)} continue
  place_pin -pin_name $name -layer $layer -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] \
    -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] -force_to_die_boundary
  incr pins
}
close $pin_table
if {$pins != [llength [$block getBTerms]]} {
  error "placed $pins pins of [llength [$block getBTerms]]"
}

write_db $design_dir/2_1_floorplan.odb
