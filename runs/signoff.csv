name,figure,value
rac_bank-base,bench_cycles,14755
rac_bank-base,bench_hit_latency_cycles,11
rac_bank-base,bench_hit_lines_per_kcycle,1000
rac_bank-base,bench_inv_ack_cycles,270
rac_bank-base,cell_area_um2,3522.63
rac_bank-base,core_area_um2,14419.9
rac_bank-base,die_area_um2,14946.7
rac_bank-base,excepted_endpoints,0
rac_bank-base,exceptions,2
rac_bank-base,hold_slack_ns,0.008239
rac_bank-base,period_ns,1
rac_bank-base,power_mw,70.6813
rac_bank-base,setup_slack_ns,0.069947
rac_bank-base,synth_cells,17982
rac_bank-base,timed_endpoints,22508
rac_bank-base,wire_length_um,212917
rac_bank-final,bench_cycles,19825
rac_bank-final,bench_first_touch_hit_lines_per_kcycle,961
rac_bank-final,bench_hit_latency_cycles,11
rac_bank-final,bench_hit_lines_per_kcycle,1000
rac_bank-final,bench_inv_ack_cycles,270
rac_bank-final,cell_area_um2,3749.67
rac_bank-final,core_area_um2,14419.9
rac_bank-final,die_area_um2,14946.7
rac_bank-final,excepted_endpoints,0
rac_bank-final,exceptions,2
rac_bank-final,hold_slack_ns,0.007728
rac_bank-final,period_ns,1
rac_bank-final,power_mw,71.7131
rac_bank-final,setup_slack_ns,0.069116
rac_bank-final,synth_cells,19368
rac_bank-final,timed_endpoints,23730
rac_bank-final,wire_length_um,216568
rac_top-base,bench_cycles,14755
rac_top-base,bench_hit_latency_cycles,11
rac_top-base,bench_hit_lines_per_kcycle,1000
rac_top-base,bench_inv_ack_cycles,270
rac_top-base,cell_area_um2,9644.63
rac_top-base,core_area_um2,162547
rac_top-base,die_area_um2,164342
rac_top-base,excepted_endpoints,1632
rac_top-base,exceptions,8
rac_top-base,hold_slack_ns,0.005732
rac_top-base,max_delays_ns,1
rac_top-base,period_ns,1
rac_top-base,power_mw,359.196
rac_top-base,setup_slack_ns,0.038995
rac_top-base,synth_cells,31543
rac_top-base,timed_endpoints,54970
rac_top-base,wire_length_um,1.38544e+06
rac_top-final,bench_cycles,19825
rac_top-final,bench_first_touch_hit_lines_per_kcycle,961
rac_top-final,bench_hit_latency_cycles,11
rac_top-final,bench_hit_lines_per_kcycle,1000
rac_top-final,bench_inv_ack_cycles,270
rac_top-final,cell_area_um2,9757.81
rac_top-final,core_area_um2,162547
rac_top-final,die_area_um2,164342
rac_top-final,excepted_endpoints,1632
rac_top-final,exceptions,8
rac_top-final,hold_slack_ns,0.007871
rac_top-final,max_delays_ns,1
rac_top-final,period_ns,1
rac_top-final,power_mw,364.307
rac_top-final,setup_slack_ns,0.031467
rac_top-final,synth_cells,31403
rac_top-final,timed_endpoints,54986
rac_top-final,wire_length_um,1.38874e+06
