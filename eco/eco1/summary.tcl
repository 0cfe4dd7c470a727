source flow/common.tcl
source eco/eco1/common.tcl
set_thread_count 8
set ::clock_tree_built 1
load_stage $design_dir/final.odb
free_test_ports
read_corner_spefs $design_dir/final
read_release
set block [ord::get_db_block]

# cells against the release
set added {}
set resized {}
set moved {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} continue
  dict set present $name 1
  if {![dict exists $release_cells $name]} {
    lappend added "$name $master"
    continue
  }
  lassign [dict get $release_cells $name] release_master x y
  if {$master ne $release_master} {
    lappend resized "$name $release_master $master"
  }
  if {[list $x $y] ne [$inst getLocation]} {
    lappend moved "$name [um $x] [um $y]"
  }
}
set removed [lmap name [dict keys $release_cells] { if {[dict exists $present $name]} continue; set name }]

proc count_by_master {items} {
  set counts [dict create]
  foreach item $items {
    dict incr counts [lindex $item 1]
  }
  join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $counts] { string cat $master=$count }]
}

# nets routed again in any stage
set rerouted [dict create]
foreach file [list $design_dir/eco1_touched_nets.txt $report_dir/eco1_rerouted_repair.txt $report_dir/eco1_rerouted_hold.txt] {
  foreach name [lines_of $file] {
    if {$name ne "" && [$block findNet $name] ne "NULL"} {
      dict set rerouted $name 1
    }
  }
}

set report [open $report_dir/eco1_summary.txt w]
puts $report "cells added [llength $added]: [count_by_master $added]"
puts $report "cells removed [llength $removed]: [count_by_master [lmap name $removed { list $name [lindex [dict get $release_cells $name] 0] }]]"
puts $report "cells resized [llength $resized]"
puts $report "cells moved [llength $moved]"
puts $report "nets rerouted [dict size $rerouted]"

foreach line [lines_of $report_dir/eco1_patch.txt] {
  if {[string match clock* $line] || [string match scan* $line]} {
    puts $report $line
  }
}

# changed paths before and after, on sign-off's extraction
set endpoints [endpoint_pins [lines_of $design_dir/eco1_endpoints.txt]]
puts $report "changed paths, worst slack in ns (release endpoints before, with the new registers after)"
foreach before [lines_of $report_dir/eco1_timing_release.txt] after [endpoint_timing $endpoints] {
  puts $report [format "  %-12s %-6s before %7.3f after %7.3f" [lindex $before 0] [lindex $before 1] [lindex $before 2] [lindex $after 2]]
}
puts $report "whole design"
foreach line [lines_of $report_dir/final_violations.txt] {
  puts $report "  $line"
}
foreach line $resized {
  puts $report "resized $line"
}
foreach line $moved {
  puts $report "moved $line"
}
close $report
puts [join [lrange [lines_of $report_dir/eco1_summary.txt] 0 20] \n]
