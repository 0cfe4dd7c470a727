yosys -import
source flow/common.tcl

# The release netlist is the reference, the patched RTL's synthesis the revision.
set reference $::env(RELEASE_DIR)/synth.v
set revision $design_dir/synth.v
set work $design_dir/compare
file mkdir $work

proc lines_of {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  lmap line [split [string trim $text] \n] { string trim $line }
}

# selected objects of one module, without the module prefix
proc listed {selection} {
  global work
  tee -q -o $work/list.txt select -list {*}$selection
  set names {}
  foreach line [lines_of $work/list.txt] {
    if {$line ne ""} {
      lappend names [join [lrange [split $line /] 1 end] /]
    }
  }
  return $names
}

# kit cells
# Blackboxes first, so that the clock gates, which Liberty gives no function,
# keep their pin directions. The SRAMs stay blackboxes.
foreach lib $corner_libs(slow) {
  read_liberty -lib $lib
}
read_liberty -overwrite -ignore_miss_func [lindex $corner_libs(slow) 0]

read_verilog $reference
yosys rename $design reference
read_verilog $revision
yosys rename $design revision

# cut points
# Every register, clock gate and SRAM is taken out and its pins become ports
# named INSTANCE.PIN: outputs of the cell become inputs and the other way round.
# What remains is the logic between them, and each cell input is an endpoint.
set sequential {t:sg13g2_df* t:sg13g2_sdf* t:sg13g2_*lgcp* t:sg13g2_dll* t:sg13g2_dlh* t:RM_*}
set registers [dict create]
foreach module {reference revision} {
  dict set registers $module [listed [lmap pattern {t:sg13g2_df* t:sg13g2_sdf*} { string cat $module/ $pattern }]]
  expose -evert {*}[lmap pattern $sequential { string cat $module/ $pattern }]
}
flatten
splitnets -ports
opt_clean -purge
foreach module {reference revision} {
  select -assert-none $module/t:\$*ff* $module/t:\$*FF* $module/t:\$*latch* $module/t:\$*LATCH*
  yosys rename -hide $module/w:* $module/i:* $module/o:* %u %d
}
opt_clean -purge

# A wire without a driver would read as undefined, which the proof takes as equal
# to anything, so the run stops on one.
check -assert

# ports of only one side
# A missing input is added to the other side, so that both read the same free
# value. An output of only one side is not compared.
set inputs [dict create]
set outputs [dict create]
foreach module {reference revision} {
  dict set inputs $module [listed [list $module/i:*]]
  dict set outputs $module [listed [list $module/o:*]]
}
foreach {module other} {reference revision revision reference} {
  foreach name [dict get $inputs $other] {
    if {$name ni [dict get $inputs $module]} {
      add -input $name 1 $module
    }
  }
  foreach name [dict get $outputs $module] {
    if {$name ni [dict get $outputs $other]} {
      delete -port $module/w:$name
    }
  }
}

# one proof per endpoint
# Cells of one type on the same inputs are merged first, which settles the logic
# that both syntheses built alike and leaves the SAT proofs to the rest.
equiv_make reference revision equiv
hierarchy -top equiv
opt_merge -share_all
opt_clean
equiv_simple
tee -q -o $work/status.txt equiv_status

set changed {}
foreach line [lines_of $work/status.txt] {
  if {[regexp {^Unproven \$equiv \S+: \\?(\S+)_gold \\?\S+_gate$} $line -> name]} {
    lappend changed $name
  }
}
set changed [lsort -dictionary $changed]
set added [lsort -dictionary [lmap name [dict get $registers revision] {
  if {$name in [dict get $registers reference]} continue
  set name
}]]
set removed [lsort -dictionary [lmap name [dict get $registers reference] {
  if {$name in [dict get $registers revision]} continue
  set name
}]]

set compared [llength [lmap name [dict get $outputs revision] {
  if {$name ni [dict get $outputs reference]} continue
  set name
}]]
set report [open $report_dir/eco1_compare.txt w]
puts $report "reference $reference"
puts $report "revision $revision"
puts $report "compared $compared endpoints, [llength $changed] changed, [llength $added] new registers, [llength $removed] removed registers"
foreach name $changed {
  puts $report "changed $name"
}
foreach name $added {
  puts $report "new $name"
}
foreach name $removed {
  puts $report "removed $name"
}
close $report
puts "compare: $compared endpoints, [llength $changed] changed, [llength $added] new registers, [llength $removed] removed registers"
