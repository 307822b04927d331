name,figure,value
rac_bank-base,bench_cycles,14755
rac_bank-base,bench_hit_latency_cycles,11
rac_bank-base,bench_hit_lines_per_kcycle,1000
rac_bank-base,bench_inv_ack_cycles,270
rac_bank-base,cell_area_um2,3497.95
rac_bank-base,cells_power_mw,4.99517
rac_bank-base,core_area_um2,14419.9
rac_bank-base,die_area_um2,14946.7
rac_bank-base,excepted_endpoints,0
rac_bank-base,exceptions,2
rac_bank-base,hold_slack_ns,0.008541
rac_bank-base,period_ns,1
rac_bank-base,power_mw,70.4728
rac_bank-base,setup_slack_ns,0.067536
rac_bank-base,synth_cells,18014
rac_bank-base,timed_endpoints,22540
rac_bank-base,wire_length_um,207632
rac_bank-final,bench_cycles,19825
rac_bank-final,bench_first_touch_hit_lines_per_kcycle,961
rac_bank-final,bench_hit_latency_cycles,11
rac_bank-final,bench_hit_lines_per_kcycle,1000
rac_bank-final,bench_inv_ack_cycles,270
rac_bank-final,cell_area_um2,3736.05
rac_bank-final,cells_power_mw,5.9806
rac_bank-final,core_area_um2,14419.9
rac_bank-final,die_area_um2,14946.7
rac_bank-final,excepted_endpoints,0
rac_bank-final,exceptions,2
rac_bank-final,hold_slack_ns,0.008345
rac_bank-final,period_ns,1
rac_bank-final,power_mw,71.4094
rac_bank-final,setup_slack_ns,0.088124
rac_bank-final,synth_cells,19355
rac_bank-final,timed_endpoints,23762
rac_bank-final,wire_length_um,215665
rac_top-base,bench_cycles,14755
rac_top-base,bench_hit_latency_cycles,11
rac_top-base,bench_hit_lines_per_kcycle,1000
rac_top-base,bench_inv_ack_cycles,270
rac_top-base,cell_area_um2,9683.12
rac_top-base,core_area_um2,162547
rac_top-base,die_area_um2,164342
rac_top-base,excepted_endpoints,1632
rac_top-base,exceptions,8
rac_top-base,hold_slack_ns,0.008666
rac_top-base,max_delays_ns,1
rac_top-base,period_ns,1
rac_top-base,power_mw,358.105
rac_top-base,setup_slack_ns,0.033582
rac_top-base,synth_cells,31506
rac_top-base,timed_endpoints,54970
rac_top-base,wire_length_um,1.38428e+06
rac_top-final,bench_cycles,19825
rac_top-final,bench_first_touch_hit_lines_per_kcycle,961
rac_top-final,bench_hit_latency_cycles,11
rac_top-final,bench_hit_lines_per_kcycle,1000
rac_top-final,bench_inv_ack_cycles,270
rac_top-final,cell_area_um2,9668.76
rac_top-final,core_area_um2,162547
rac_top-final,die_area_um2,164342
rac_top-final,excepted_endpoints,1632
rac_top-final,exceptions,8
rac_top-final,hold_slack_ns,0.008799
rac_top-final,max_delays_ns,1
rac_top-final,period_ns,1
rac_top-final,power_mw,362.757
rac_top-final,setup_slack_ns,0.031859
rac_top-final,synth_cells,31478
rac_top-final,timed_endpoints,54986
rac_top-final,wire_length_um,1.39881e+06
