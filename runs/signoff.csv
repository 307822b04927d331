name,figure,value
rac_bank-base,bench_cycles,14755
rac_bank-base,bench_hit_latency_cycles,11
rac_bank-base,bench_hit_lines_per_kcycle,1000
rac_bank-base,bench_inv_ack_cycles,270
rac_bank-base,cell_area_um2,3854.05
rac_bank-base,core_area_um2,14419.9
rac_bank-base,die_area_um2,14946.7
rac_bank-base,excepted_endpoints,0
rac_bank-base,exceptions,2
rac_bank-base,hold_slack_ns,0.006238
rac_bank-base,period_ns,1
rac_bank-base,power_mw,71.0499
rac_bank-base,setup_slack_ns,0.047986
rac_bank-base,synth_cells,19121
rac_bank-base,timed_endpoints,22468
rac_bank-base,wire_length_um,209974
rac_top-base,bench_cycles,14755
rac_top-base,bench_hit_latency_cycles,11
rac_top-base,bench_hit_lines_per_kcycle,1000
rac_top-base,bench_inv_ack_cycles,270
rac_top-base,cell_area_um2,10462.1
rac_top-base,core_area_um2,162547
rac_top-base,die_area_um2,164342
rac_top-base,excepted_endpoints,1696
rac_top-base,exceptions,8
rac_top-base,hold_slack_ns,-0.010033
rac_top-base,max_delays_ns,1
rac_top-base,period_ns,1
rac_top-base,power_mw,82.4162
rac_top-base,setup_slack_ns,0.035581
rac_top-base,synth_cells,38292
rac_top-base,timed_endpoints,54806
rac_top-base,wire_length_um,1.37027e+06
