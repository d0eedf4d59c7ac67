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
dds_top,bench_samples_per_cycle,64
dds_top,bench_trigger_latency_cycles,17
dds_top,cell_area_um2,4162.56
dds_top,core_area_um2,77542.3
dds_top,die_area_um2,79378.7
dds_top,excepted_endpoints,6536
dds_top,exceptions,28
dds_top,hold_slack_ns,0.009338
dds_top,max_delays_ns,1
dds_top,period_ns,1
dds_top,power_mw,125.381
dds_top,setup_slack_ns,0.084502
dds_top,synth_cells,14908
dds_top,timed_endpoints,30490
dds_top,wire_length_um,315396
