name,figure,value
rac_bank-base,bench_cycles,14755
rac_bank-base,bench_hit_latency_cycles,11
rac_bank-base,bench_hit_lines_per_kcycle,1000
rac_bank-base,bench_inv_ack_cycles,270
rac_bank-base,cell_area_um2,3653.34
rac_bank-base,core_area_um2,14419.9
rac_bank-base,die_area_um2,14946.7
rac_bank-base,excepted_endpoints,0
rac_bank-base,exceptions,2
rac_bank-base,hold_slack_ns,0.009817
rac_bank-base,period_ns,1
rac_bank-base,power_mw,71.0258
rac_bank-base,setup_slack_ns,0.054273
rac_bank-base,synth_cells,19121
rac_bank-base,timed_endpoints,22468
rac_bank-base,wire_length_um,212533
rac_bank-final,bench_cycles,19825
rac_bank-final,bench_first_touch_hit_lines_per_kcycle,961
rac_bank-final,bench_hit_latency_cycles,11
rac_bank-final,bench_hit_lines_per_kcycle,1000
rac_bank-final,bench_inv_ack_cycles,270
rac_bank-final,cell_area_um2,3853
rac_bank-final,core_area_um2,14419.9
rac_bank-final,die_area_um2,14946.7
rac_bank-final,excepted_endpoints,0
rac_bank-final,exceptions,2
rac_bank-final,hold_slack_ns,0.008488
rac_bank-final,period_ns,1
rac_bank-final,power_mw,72.1448
rac_bank-final,setup_slack_ns,0.06923
rac_bank-final,synth_cells,20753
rac_bank-final,timed_endpoints,23690
rac_bank-final,wire_length_um,222636
rac_top-base,bench_cycles,14755
rac_top-base,bench_hit_latency_cycles,11
rac_top-base,bench_hit_lines_per_kcycle,1000
rac_top-base,bench_inv_ack_cycles,270
rac_top-base,cell_area_um2,10323.6
rac_top-base,core_area_um2,162547
rac_top-base,die_area_um2,164342
rac_top-base,excepted_endpoints,1696
rac_top-base,exceptions,8
rac_top-base,hold_slack_ns,0.008009
rac_top-base,max_delays_ns,1
rac_top-base,period_ns,1
rac_top-base,power_mw,366.24
rac_top-base,setup_slack_ns,0.036772
rac_top-base,synth_cells,38236
rac_top-base,timed_endpoints,54806
rac_top-base,wire_length_um,1.39238e+06
rac_top-final,bench_cycles,19825
rac_top-final,bench_first_touch_hit_lines_per_kcycle,961
rac_top-final,bench_hit_latency_cycles,11
rac_top-final,bench_hit_lines_per_kcycle,1000
rac_top-final,bench_inv_ack_cycles,270
rac_top-final,cell_area_um2,10411.7
rac_top-final,core_area_um2,162547
rac_top-final,die_area_um2,164342
rac_top-final,excepted_endpoints,1696
rac_top-final,exceptions,8
rac_top-final,hold_slack_ns,0.00765
rac_top-final,max_delays_ns,1
rac_top-final,period_ns,1
rac_top-final,power_mw,371.898
rac_top-final,setup_slack_ns,0.03405
rac_top-final,synth_cells,38386
rac_top-final,timed_endpoints,54822
rac_top-final,wire_length_um,1.41082e+06
