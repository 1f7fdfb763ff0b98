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
ulc_slice,cell_area_um2,4385.62026
ulc_slice,core_area_um2,8576.30592
ulc_slice,die_area_um2,8781.2424
ulc_slice,excepted_endpoints,8108
ulc_slice,exceptions,13
ulc_slice,hold_slack_ns,0.003977
ulc_slice,period_ns,0.943
ulc_slice,power_mw,21.902177
ulc_slice,setup_slack_ns,0.000765
ulc_slice,synth_cells,27207
ulc_slice,timed_endpoints,37289
ulc_slice,wire_length_um,198597.467
ulc_slice,max_delays_ns,2
