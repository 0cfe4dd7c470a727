yosys -import
source flow/common.tcl

set liberty [lindex $corner_libs(slow) 0]
set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]

# kit cells and SRAMs as black boxes
foreach lib $corner_libs(slow) {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

synth -top $design -flatten -noabc
opt_clean -purge

# flops are named after their output bit
splitnets
yosys rename -wire -suffix _reg t:*DFF*

dfflibmap -liberty $liberty {*}$dont_use_args
opt

# the area script maps to faster logic on this kit than the delay script
set period [regexp -inline {set core_period ([0-9.]+)} [read [open $func_sdc]]]
set constraints $design_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.010"
close $file
# ABC takes the wire-load table from the mapped area, and the design now lies just
# above the 190,512 um2 boundary of the 30k table. The 50k table made ABC buffer and
# upsize nearly every net (17% more cell area in a trial), so ABC reads a copy of the
# Liberty that names the 30k table, with which every earlier release was mapped.
set file [open $liberty]
set text [read $file]
close $file
set abc_liberty $design_dir/abc_[file tail $liberty]
set file [open $abc_liberty w]
regsub {wire_load_selection *\([^)]*\) *\{[^\}]*\}} $text {} text
regsub -line {^ *default_wire_load_selection *:.*$} $text {} text
regsub -line {^( *default_wire_load *:).*$} $text {\1 "30k";} text
puts -nonewline $file $text
close $file

abc -script flow/abc_area.script -liberty $abc_liberty {*}$dont_use_args \
  -D [expr {round([lindex $period 1] * 1000)}] -constr $constraints
setundef -zero
splitnets
opt_clean -purge

hilomap -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

tee -o $report_dir/synth_stat.txt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $design_dir/synth.v
