yosys -import
source flow/common.tcl

# Each candidate cut point of cut_points.py, a net of the new netlist and a net
# of the release netlist, is proved equal with registers, clock gates and SRAMs
# cut open as in the compare. Each proof takes the other pairs of its run as
# equal, so a run proves its pairs only when it refuses none.
set reference $::env(RELEASE_DIR)/synth.v
set revision $design_dir/synth.v
set candidates $::env(CUT_CANDIDATES)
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

foreach lib $corner_libs(slow) {
  read_liberty -lib $lib
}
read_liberty -overwrite -ignore_miss_func [lindex $corner_libs(slow) 0]

read_verilog $reference
yosys rename $design reference
read_verilog $revision
yosys rename $design revision

# each pair becomes an output of the same name on both sides
set channel [open $candidates]
set pairs [split [string trim [read $channel]] \n]
close $channel
set index 0
foreach pair $pairs {
  lassign $pair new old
  foreach {module net} [list reference $old revision $new] {
    add -output cut_$index 1 $module
    yosys cd $module
    # A bit of a netlist that keeps buses is NAME[N]; a split net of that name is
    # a wire of its own, which is renamed before it is named in an expression.
    if {[string match {*\[*} $net] && ![catch {yosys rename $net cut_source_$index}]} {
      connect -set cut_$index cut_source_$index
    } else {
      connect -set cut_$index $net
    }
    yosys cd ..
  }
  incr index
}

# cut points
# Every register, clock gate and SRAM is taken out and its pins become ports
# named INSTANCE.PIN: outputs of the cell become inputs and the other way round.
# What remains is the logic between them, and each cell input is an endpoint.
set sequential {t:sg13g2_df* t:sg13g2_sdf* t:sg13g2_*lgcp* t:sg13g2_dl* t:RM_*}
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

# Inputs of only one side are added to the other, so that both read the same free
# value. Only the pairs are compared.
set inputs [dict create]
foreach module {reference revision} {
  dict set inputs $module [listed [list $module/i:*]]
}
foreach {module other} {reference revision revision reference} {
  foreach name [dict get $inputs $other] {
    if {$name ni [dict get $inputs $module]} {
      add -input $name 1 $module
    }
  }
  delete -port $module/o:* $module/o:cut_* %d
}

# one proof per pair
equiv_make reference revision equiv
hierarchy -top equiv
opt_merge -share_all
opt_clean
equiv_simple
tee -q -o $work/cut_status.txt equiv_status

set unproven {}
foreach line [lines_of $work/cut_status.txt] {
  if {[regexp {^Unproven \$equiv \S+: \\?cut_(\d+)_gold } $line -> index]} {
    lappend unproven $index
  }
}
set proved [open $candidates.proved w]
set refused [open $candidates.refused w]
set index 0
foreach pair $pairs {
  if {$index in $unproven} {
    puts $refused $pair
  } else {
    puts $proved $pair
  }
  incr index
}
close $proved
close $refused
puts "cut points: [expr {[llength $pairs] - [llength $unproven]}] proved, [llength $unproven] refused"
