name,figure,value
dds_tile,bench_cycles,2322
dds_tile,cell_area_um2,1919.66
dds_tile,core_area_um2,3154.88
dds_tile,die_area_um2,3267.32
dds_tile,excepted_endpoints,0
dds_tile,exceptions,4
dds_tile,hold_slack_ns,0.013223
dds_tile,period_ns,1
dds_tile,power_mw,7.16531
dds_tile,setup_slack_ns,0.032069
dds_tile,synth_cells,12862
dds_tile,timed_endpoints,6510
dds_tile,wire_length_um,58084.7
