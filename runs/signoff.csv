name,figure,value
sbc,bench_codeword_cycles,384
sbc,cell_area_um2,546782
sbc,core_area_um2,1.81629e+06
sbc,die_area_um2,1.87637e+06
sbc,excepted_endpoints,6068
sbc,exceptions,16
sbc,hold_slack_ns,0.042917
sbc,max_delays_ns,48.333
sbc,period_ns,8.333
sbc,power_mw,37.2673
sbc,setup_slack_ns,0.079086
sbc,synth_cells,26864
sbc,timed_endpoints,20084
sbc,wire_length_um,1.70416e+06
