name,figure,value
slice_encoder,bench_cycles_per_block,8
slice_encoder,cell_area_um2,7802.95
slice_encoder,core_area_um2,25872.6
slice_encoder,die_area_um2,27286.8
slice_encoder,excepted_endpoints,3404
slice_encoder,exceptions,58
slice_encoder,hold_slack_ns,0.008593
slice_encoder,max_delays_ns,9
slice_encoder,period_ns,1
slice_encoder,power_mw,48.8597
slice_encoder,setup_slack_ns,0.059018
slice_encoder,synth_cells,46926
slice_encoder,timed_endpoints,86821
slice_encoder,wire_length_um,345460
slice_encoder_0p9,bench_cycles_per_block,8
slice_encoder_0p9,cell_area_um2,7856.88
slice_encoder_0p9,core_area_um2,25872.6
slice_encoder_0p9,die_area_um2,27286.8
slice_encoder_0p9,excepted_endpoints,3188
slice_encoder_0p9,exceptions,53
slice_encoder_0p9,hold_slack_ns,0.00881
slice_encoder_0p9,max_delays_ns,10.7
slice_encoder_0p9,period_ns,0.9
slice_encoder_0p9,power_mw,54.1099
slice_encoder_0p9,setup_slack_ns,0.050684
slice_encoder_0p9,synth_cells,47788
slice_encoder_0p9,timed_endpoints,97285
slice_encoder_0p9,wire_length_um,351716
slice_encoder_pairs_dropped,bench_cycles_per_block,8
slice_encoder_pairs_dropped,cell_area_um2,7802.95
slice_encoder_pairs_dropped,core_area_um2,25872.6
slice_encoder_pairs_dropped,die_area_um2,27286.8
slice_encoder_pairs_dropped,excepted_endpoints,3412
slice_encoder_pairs_dropped,exceptions,58
slice_encoder_pairs_dropped,hold_slack_ns,0.008589
slice_encoder_pairs_dropped,max_delays_ns,9
slice_encoder_pairs_dropped,period_ns,1
slice_encoder_pairs_dropped,power_mw,48.8617
slice_encoder_pairs_dropped,setup_slack_ns,0.059018
slice_encoder_pairs_dropped,synth_cells,46993
slice_encoder_pairs_dropped,timed_endpoints,86837
slice_encoder_pairs_dropped,wire_length_um,345705
