name,figure,value
slice_encoder,bench_cycles_per_block,8
slice_encoder,cell_area_um2,8297.83
slice_encoder,core_area_um2,26583.1
slice_encoder,die_area_um2,28016.4
slice_encoder,excepted_endpoints,3404
slice_encoder,exceptions,58
slice_encoder,hold_slack_ns,0.007801
slice_encoder,max_delays_ns,9
slice_encoder,period_ns,1
slice_encoder,power_mw,54.299
slice_encoder,setup_slack_ns,0.046676
slice_encoder,synth_cells,50808
slice_encoder,timed_endpoints,86777
slice_encoder,wire_length_um,369638
slice_encoder_peak_clear,bench_cycles_per_block,8
slice_encoder_peak_clear,cell_area_um2,8299.75
slice_encoder_peak_clear,core_area_um2,26583.1
slice_encoder_peak_clear,die_area_um2,28016.4
slice_encoder_peak_clear,excepted_endpoints,3404
slice_encoder_peak_clear,exceptions,58
slice_encoder_peak_clear,hold_slack_ns,0.007801
slice_encoder_peak_clear,max_delays_ns,9
slice_encoder_peak_clear,period_ns,1
slice_encoder_peak_clear,power_mw,54.2965
slice_encoder_peak_clear,setup_slack_ns,0.046653
slice_encoder_peak_clear,synth_cells,51012
slice_encoder_peak_clear,timed_endpoints,86777
slice_encoder_peak_clear,wire_length_um,369704
