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
