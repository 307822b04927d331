name,figure,value
rac_bank-base,bench_cycles,14755
rac_bank-base,bench_hit_latency_cycles,11
rac_bank-base,bench_hit_lines_per_kcycle,1000
rac_bank-base,bench_inv_ack_cycles,270
rac_bank-base,cell_area_um2,3607.72
rac_bank-base,core_area_um2,14419.9
rac_bank-base,die_area_um2,14946.7
rac_bank-base,excepted_endpoints,0
rac_bank-base,exceptions,2
rac_bank-base,hold_slack_ns,0.007095
rac_bank-base,period_ns,1
rac_bank-base,power_mw,71.0269
rac_bank-base,setup_slack_ns,0.058986
rac_bank-base,synth_cells,19121
rac_bank-base,timed_endpoints,22468
rac_bank-base,wire_length_um,209426
rac_top-base,bench_cycles,14755
rac_top-base,bench_hit_latency_cycles,11
rac_top-base,bench_hit_lines_per_kcycle,1000
rac_top-base,bench_inv_ack_cycles,270
rac_top-base,cell_area_um2,10289.2
rac_top-base,core_area_um2,162547
rac_top-base,die_area_um2,164342
rac_top-base,excepted_endpoints,1696
rac_top-base,exceptions,8
rac_top-base,hold_slack_ns,0.00918
rac_top-base,max_delays_ns,1
rac_top-base,period_ns,1
rac_top-base,power_mw,366.74
rac_top-base,setup_slack_ns,0.022852
rac_top-base,synth_cells,38190
rac_top-base,timed_endpoints,54806
rac_top-base,wire_length_um,1.42239e+06
