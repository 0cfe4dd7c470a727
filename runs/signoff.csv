name,figure,value
sbc,bench_codeword_cycles,384
sbc,cell_area_um2,576727
sbc,core_area_um2,1.83993e+06
sbc,die_area_um2,1.9004e+06
sbc,excepted_endpoints,6373
sbc,exceptions,15
sbc,hold_slack_ns,0.037799
sbc,max_delays_ns,48.333
sbc,period_ns,8.333
sbc,power_mw,33.8227
sbc,setup_slack_ns,0.357437
sbc,synth_cells,31703
sbc,timed_endpoints,21075
sbc,wire_length_um,1.91574e+06
sbc_eco1,bench_codeword_cycles,384
sbc_eco1,cell_area_um2,552750
sbc_eco1,core_area_um2,1.81681e+06
sbc_eco1,die_area_um2,1.87691e+06
sbc_eco1,excepted_endpoints,5866
sbc_eco1,exceptions,14
sbc_eco1,hold_slack_ns,0.043785
sbc_eco1,max_delays_ns,48.333
sbc_eco1,period_ns,8.333
sbc_eco1,power_mw,32.8844
sbc_eco1,setup_slack_ns,0.176373
sbc_eco1,synth_cells,28125
sbc_eco1,timed_endpoints,20483
sbc_eco1,wire_length_um,1.73231e+06
