name,figure,value
sbc,bench_codeword_cycles,384
sbc,cell_area_um2,525570
sbc,core_area_um2,1.81681e+06
sbc,die_area_um2,1.87691e+06
sbc,excepted_endpoints,5764
sbc,exceptions,14
sbc,hold_slack_ns,0.043804
sbc,max_delays_ns,48.333
sbc,period_ns,8.333
sbc,power_mw,32.5735
sbc,setup_slack_ns,0.194494
sbc,synth_cells,27003
sbc,timed_endpoints,20182
sbc,wire_length_um,1.6375e+06
