name,figure,value
dds_tile,bench_cycles,2322
dds_tile,cell_area_um2,1921.8
dds_tile,core_area_um2,3099.36
dds_tile,die_area_um2,3210.87
dds_tile,excepted_endpoints,0
dds_tile,exceptions,4
dds_tile,hold_slack_ns,0.013594
dds_tile,period_ns,1
dds_tile,power_mw,7.1677
dds_tile,setup_slack_ns,0.042935
dds_tile,synth_cells,12862
dds_tile,timed_endpoints,6510
dds_tile,wire_length_um,57679.4
dds_tile_1250,bench_cycles,2322
dds_tile_1250,cell_area_um2,2017.51
dds_tile_1250,core_area_um2,3099.36
dds_tile_1250,die_area_um2,3210.87
dds_tile_1250,excepted_endpoints,0
dds_tile_1250,exceptions,4
dds_tile_1250,hold_slack_ns,0.012381
dds_tile_1250,period_ns,0.8
dds_tile_1250,power_mw,9.26649
dds_tile_1250,setup_slack_ns,0.037213
dds_tile_1250,synth_cells,13890
dds_tile_1250,timed_endpoints,6510
dds_tile_1250,wire_length_um,59966.4
dds_top,bench_samples_per_cycle,64
dds_top,bench_trigger_latency_cycles,17
dds_top,cell_area_um2,4042.47
dds_top,core_area_um2,77542.3
dds_top,die_area_um2,79378.7
dds_top,excepted_endpoints,6536
dds_top,exceptions,28
dds_top,hold_slack_ns,0.010298
dds_top,max_delays_ns,1
dds_top,period_ns,1
dds_top,power_mw,125.137
dds_top,setup_slack_ns,0.080799
dds_top,synth_cells,14996
dds_top,timed_endpoints,30506
dds_top,wire_length_um,322501
dds_top_1250,bench_samples_per_cycle,64
dds_top_1250,bench_trigger_latency_cycles,17
dds_top_1250,cell_area_um2,4468.68
dds_top_1250,core_area_um2,77542.3
dds_top_1250,die_area_um2,79378.7
dds_top_1250,excepted_endpoints,6536
dds_top_1250,exceptions,28
dds_top_1250,hold_slack_ns,0.009879
dds_top_1250,max_delays_ns,1.8
dds_top_1250,period_ns,0.8
dds_top_1250,power_mw,162.829
dds_top_1250,setup_slack_ns,0.021944
dds_top_1250,synth_cells,15052
dds_top_1250,timed_endpoints,30506
dds_top_1250,wire_length_um,338503
