name,figure,value
dds_tile,bench_cycles,2322
dds_tile,cell_area_um2,1988.68
dds_tile,core_area_um2,3099.36
dds_tile,die_area_um2,3210.87
dds_tile,excepted_endpoints,0
dds_tile,exceptions,4
dds_tile,hold_slack_ns,0.006637
dds_tile,period_ns,1
dds_tile,power_mw,6.66641
dds_tile,setup_slack_ns,0.040522
dds_tile,synth_cells,13498
dds_tile,timed_endpoints,6578
dds_tile,wire_length_um,61806
dds_tile_1250,bench_cycles,2322
dds_tile_1250,cell_area_um2,2140.65
dds_tile_1250,core_area_um2,3099.36
dds_tile_1250,die_area_um2,3210.87
dds_tile_1250,excepted_endpoints,0
dds_tile_1250,exceptions,4
dds_tile_1250,hold_slack_ns,0.007379
dds_tile_1250,period_ns,0.8
dds_tile_1250,power_mw,8.84175
dds_tile_1250,setup_slack_ns,0.033719
dds_tile_1250,synth_cells,14881
dds_tile_1250,timed_endpoints,6582
dds_tile_1250,wire_length_um,65192.4
dds_top,bench_samples_per_cycle,64
dds_top,bench_trigger_latency_cycles,17
dds_top,cell_area_um2,4181.43
dds_top,core_area_um2,77542.3
dds_top,die_area_um2,79378.7
dds_top,excepted_endpoints,6536
dds_top,exceptions,28
dds_top,hold_slack_ns,0.007836
dds_top,max_delays_ns,1
dds_top,period_ns,1
dds_top,power_mw,114.811
dds_top,setup_slack_ns,0.099717
dds_top,synth_cells,14798
dds_top,timed_endpoints,30636
dds_top,wire_length_um,332107
dds_top_1250,bench_samples_per_cycle,64
dds_top_1250,bench_trigger_latency_cycles,17
dds_top_1250,cell_area_um2,4242.36
dds_top_1250,core_area_um2,77542.3
dds_top_1250,die_area_um2,79378.7
dds_top_1250,excepted_endpoints,6536
dds_top_1250,exceptions,28
dds_top_1250,hold_slack_ns,0.008424
dds_top_1250,max_delays_ns,1.8
dds_top_1250,period_ns,0.8
dds_top_1250,power_mw,151.76
dds_top_1250,setup_slack_ns,0.033169
dds_top_1250,synth_cells,14792
dds_top_1250,timed_endpoints,30638
dds_top_1250,wire_length_um,348616
dds_top_1250_eco1,bench_samples_per_cycle,64
dds_top_1250_eco1,bench_trigger_latency_cycles,17
dds_top_1250_eco1,cell_area_um2,4260.68
dds_top_1250_eco1,core_area_um2,77542.3
dds_top_1250_eco1,die_area_um2,79378.7
dds_top_1250_eco1,excepted_endpoints,6536
dds_top_1250_eco1,exceptions,28
dds_top_1250_eco1,hold_slack_ns,0.00919
dds_top_1250_eco1,max_delays_ns,1.8
dds_top_1250_eco1,period_ns,0.8
dds_top_1250_eco1,power_mw,164.462
dds_top_1250_eco1,setup_slack_ns,0.037512
dds_top_1250_eco1,synth_cells,15108
dds_top_1250_eco1,timed_endpoints,30574
dds_top_1250_eco1,wire_length_um,335850
dds_top_eco1,bench_samples_per_cycle,64
dds_top_eco1,bench_trigger_latency_cycles,17
dds_top_eco1,cell_area_um2,4162.85
dds_top_eco1,core_area_um2,77542.3
dds_top_eco1,die_area_um2,79378.7
dds_top_eco1,excepted_endpoints,6536
dds_top_eco1,exceptions,28
dds_top_eco1,hold_slack_ns,0.009646
dds_top_eco1,max_delays_ns,1
dds_top_eco1,period_ns,1
dds_top_eco1,power_mw,125.729
dds_top_eco1,setup_slack_ns,0.103178
dds_top_eco1,synth_cells,15241
dds_top_eco1,timed_endpoints,30576
dds_top_eco1,wire_length_um,326610
