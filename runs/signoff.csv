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
