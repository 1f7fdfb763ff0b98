name,figure,value
nassau_ulc,bench_cycles,4761
nassau_ulc,bench_descriptors_per_cycle,6
nassau_ulc,bench_mixed_descriptors_per_cycle,6
nassau_ulc,cell_area_um2,6543.95598
nassau_ulc,core_area_um2,89135.82144
nassau_ulc,die_area_um2,89783.40672
nassau_ulc,excepted_endpoints,24
nassau_ulc,exceptions,16
nassau_ulc,hold_slack_ns,0.003238
nassau_ulc,max_delays_ns,2.829
nassau_ulc,period_ns,0.943
nassau_ulc,power_mw,148.921016
nassau_ulc,setup_slack_ns,0.003202
nassau_ulc,synth_cells,24425
nassau_ulc,timed_endpoints,90452
nassau_ulc,wire_length_um,538573.889
ulc_slice,bench_cycles,4761
ulc_slice,bench_descriptors_per_cycle,6
ulc_slice,bench_mixed_descriptors_per_cycle,6
ulc_slice,cell_area_um2,4267.47852
ulc_slice,core_area_um2,8576.30592
ulc_slice,die_area_um2,8781.2424
ulc_slice,excepted_endpoints,0
ulc_slice,exceptions,12
ulc_slice,hold_slack_ns,0.00645
ulc_slice,period_ns,0.943
ulc_slice,power_mw,21.460384
ulc_slice,setup_slack_ns,0.003558
ulc_slice,synth_cells,26913
ulc_slice,timed_endpoints,32811
ulc_slice,wire_length_um,186774.916
