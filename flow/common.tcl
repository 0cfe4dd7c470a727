set pdk $::env(PDK_ROOT)/ihp-sg13g2
set stdcell_dir $pdk/libs.ref/sg13g2_stdcell
set sram_dir $pdk/libs.ref/sg13g2_sram

set design sbc
set design_dir $::env(DESIGN_DIR)
set report_dir $design_dir/reports
file mkdir $report_dir

# kit views
set tech_lef $stdcell_dir/lef/sg13g2_tech.lef
set cell_lef $stdcell_dir/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set sram_lefs [lmap master $sram_masters { string cat $sram_dir/lef/$master.lef }]

# standard-cell Liberty
# The kit's Liberty gives every input pin a capacitance range, and OpenSTA loads late
# paths with its upper end and early paths with its lower end. Sign-off times with the
# OpenROAD platform's earlier revision of the cells, which has one value a pin, so the
# flow reads a run-time copy of the kit's files without the ranges. With them, the
# worst path of release 1.2 arrived 0.30 ns later than at sign-off.
set liberty_dir $design_dir/liberty
file mkdir $liberty_dir
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} {
  set file [open $stdcell_dir/lib/sg13g2_stdcell_$name.lib]
  set text [read $file]
  close $file
  set copy $liberty_dir/sg13g2_stdcell_$name.lib
  set file [open $copy.[pid] w]
  puts -nonewline $file [regsub -all -line {^[ \t]*(rise|fall)_capacitance_range[ \t]*\(.*\);[ \t]*\n} $text {}]
  close $file
  file rename -force $copy.[pid] $copy
  set corner_libs($corner) [list $copy]
}

# the SRAMs ship their fast view at -55 C only
foreach master $sram_masters {
  lappend corner_libs(slow) $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend corner_libs(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
  lappend corner_libs(typ) $sram_dir/lib/${master}_typ_1p20V_25C.lib
}

# Clock gates come only from the RTL's own instances. The bus holder, the set-reset
# flop, the double-drive flop and the tri-states stay out of synthesis and repair.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdfbbp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}

# The clock tree, hold delay cells and timing repair add about a fifth to the
# standard-cell area of the scan netlist, and the 56% utilization must hold for the
# routed design. The figure is 1.19 since ties are shared after placement and the
# chain links of cfg_clk take no hold cells (1.24 before).
set area_growth 1.19

set tie_hi {sg13g2_tiehi L_HI}
set tie_lo {sg13g2_tielo L_LO}
set lockup_cell sg13g2_dllrq_1
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc

# scan twins of the flops that synthesis maps to
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc read_views {} {
  global tech_lef cell_lef sram_lefs corner_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# layer and via resistance and capacitance, as fitted for the kit's OpenROAD platform
proc set_rc {} {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0E-3
  }
  set_layer_rc -via TopVia1 -resistance 0.4E-3
  set_layer_rc -via TopVia2 -resistance 0.22E-3
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
}

# Parasitics named here are read ahead of the constraints, since at_mean_arrival picks
# the port reference register from the clock arrivals that it sees.
proc load_stage {odb {sdc ""} {spef ""}} {
  global func_sdc
  if {[string match {*[4-9]_*} [file tail $odb]] || [string match final* [file tail $odb]]} {
    set ::clock_tree_built 1
  }
  read_views
  read_db $odb
  set_rc
  if {$spef ne ""} {
    read_corner_spefs $spef
  }
  if {$sdc eq ""} {
    set sdc $func_sdc
  }
  read_sdc $sdc
  set_dont_use $::dont_use
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# signal layers, and global-route capacity kept back for detailed routing
# The global router applies the clock range only to clock nets that drive no
# register or SRAM clock pin, so the leaf nets keep the signal range.
proc set_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

# The flow times the functional constraints with the test ports free, so scan_en is
# buffered like any other net and the shift paths get hold repair. Sign-off holds
# each mode's case analysis.
proc free_test_ports {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
}

# Setup repair can string single-fanout rebuffer cells along a side path and then
# stop on it, so each round removes such chains and repairs again. The names are
# always listed, because remove_buffers without names strips every buffer.
proc rebuffer_chain {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0
        && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc repair_setup {rounds} {
  repair_timing -setup -setup_margin 0.05 -max_utilization 75 -repair_tns 100
  for {set round 0} {$round < $rounds} {incr round} {
    set chain [rebuffer_chain]
    puts "repair: round $round removes [llength $chain] chained rebuffer cells"
    if {![llength $chain]} {
      break
    }
    remove_buffers {*}$chain
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.05 -max_utilization 75 -repair_tns 100
  }
}

# parasitics as sign-off extracts them
# The kit's OpenRCX rules with these resistances per cut, and the capacitance
# scaled by 1.12 at the slow corner and by 0.88 at the fast one.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set capacitance_scale {slow 1.12 typ 1 fast 0.88}

proc extract_corners {prefix} {
  global pdk cut_resistance capacitance_scale
  dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $pdk/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $prefix.spef
  set file [open $prefix.spef]
  set text [read $file]
  close $file
  dict for {corner scale} $capacitance_scale {
    set file [open ${prefix}_$corner.spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $file
  }
}

proc read_corner_spefs {prefix} {
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
}

# violations by class, for the run records
proc violation_summary {file {drc_report ""}} {
  set out [open $file w]
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      set wns [expr {1e9 * [sta::worst_slack_scene $corner $side]}]
      set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner $side]}]
      set count 0
      foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
        incr count
      }
      puts $out [format "%s %s wns %.3f tns %.3f endpoints %d" $corner $check $wns $tns $count]
    }
  }
  foreach check {max_slew max_capacitance max_fanout} {
    sta::redirect_string_begin
    report_check_types -$check -violators
    set text [sta::redirect_string_end]
    puts $out "$check [regexp -all {\(VIOLATED\)} $text]"
  }
  puts $out "antenna [check_antennas]"
  if {$drc_report ne "" && [file exists $drc_report]} {
    set drc 0
    set file [open $drc_report]
    foreach line [split [read $file] \n] {
      if {[string match "violation type*" $line]} {
        incr drc
      }
    }
    close $file
    puts $out "drc $drc"
  }
  close $out
}
