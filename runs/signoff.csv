name,figure,value
cau_part,bench_cycles,40973
cau_part,bench_latency_cycles,14
cau_part,bench_mpixels_per_s,450
cau_part,cell_area_um2,2913.24
cau_part,core_area_um2,4689.98
cau_part,die_area_um2,13610.3
cau_part,excepted_endpoints,0
cau_part,exceptions,3
cau_part,hold_slack_ns,0.005312
cau_part,period_ns,1.1111
cau_part,power_mw,39.99
cau_part,setup_slack_ns,0.029631
cau_part,synth_cells,16941
cau_part,timed_endpoints,22395
cau_part,wire_length_um,144635
cau_part_eco,bench_cycles,40973
cau_part_eco,bench_latency_cycles,14
cau_part_eco,bench_mpixels_per_s,450
cau_part_eco,cell_area_um2,2913.35
cau_part_eco,core_area_um2,4689.98
cau_part_eco,die_area_um2,13610.3
cau_part_eco,excepted_endpoints,4776
cau_part_eco,exceptions,4
cau_part_eco,hold_slack_ns,0.005312
cau_part_eco,multicycles,3
cau_part_eco,period_ns,1.1111
cau_part_eco,power_mw,39.99
cau_part_eco,setup_slack_ns,0.029631
cau_part_eco,synth_cells,16941
cau_part_eco,timed_endpoints,24778
cau_part_eco,wire_length_um,144637
cau_part_rst,bench_cycles,40973
cau_part_rst,bench_latency_cycles,14
cau_part_rst,bench_mpixels_per_s,450
cau_part_rst,cell_area_um2,2913.35
cau_part_rst,core_area_um2,4689.98
cau_part_rst,die_area_um2,13610.3
cau_part_rst,excepted_endpoints,4776
cau_part_rst,exceptions,4
cau_part_rst,hold_slack_ns,0.005295
cau_part_rst,multicycles,3
cau_part_rst,period_ns,1.1111
cau_part_rst,power_mw,39.9899
cau_part_rst,setup_slack_ns,0.029634
cau_part_rst,synth_cells,16941
cau_part_rst,timed_endpoints,24778
cau_part_rst,wire_length_um,144644
cau_top,bench_cycles,40973
cau_top,bench_latency_cycles,14
cau_top,bench_mpixels_per_s,450
cau_top,cell_area_um2,3702.5
cau_top,core_area_um2,83461.5
cau_top,die_area_um2,84755.6
cau_top,excepted_endpoints,14790
cau_top,exceptions,30
cau_top,hold_slack_ns,0.006047
cau_top,max_delays_ns,13.1111
cau_top,multicycles,3
cau_top,period_ns,1.1111
cau_top,power_mw,196.478
cau_top,setup_slack_ns,0.054273
cau_top,synth_cells,15998
cau_top,timed_endpoints,66071
cau_top,wire_length_um,378781
cau_top_16,bench_cycles,40973
cau_top_16,bench_latency_cycles,14
cau_top_16,bench_mpixels_per_s,450
cau_top_16,cell_area_um2,3837.82
cau_top_16,core_area_um2,83461.5
cau_top_16,die_area_um2,84755.6
cau_top_16,excepted_endpoints,14792
cau_top_16,exceptions,30
cau_top_16,hold_slack_ns,0.008957
cau_top_16,max_delays_ns,13.1111
cau_top_16,multicycles,3
cau_top_16,period_ns,1.1111
cau_top_16,power_mw,196.832
cau_top_16,setup_slack_ns,0.123238
cau_top_16,synth_cells,16070
cau_top_16,timed_endpoints,66080
cau_top_16,wire_length_um,388674
cau_top_17,bench_cycles,40973
cau_top_17,bench_latency_cycles,14
cau_top_17,bench_mpixels_per_s,450
cau_top_17,cell_area_um2,3839.98
cau_top_17,core_area_um2,83461.5
cau_top_17,die_area_um2,84755.6
cau_top_17,excepted_endpoints,14808
cau_top_17,exceptions,30
cau_top_17,hold_slack_ns,0.008957
cau_top_17,max_delays_ns,13.1111
cau_top_17,multicycles,3
cau_top_17,period_ns,1.1111
cau_top_17,power_mw,196.833
cau_top_17,setup_slack_ns,0.123235
cau_top_17,synth_cells,16041
cau_top_17,timed_endpoints,66088
cau_top_17,wire_length_um,389235
cau_top_eco,bench_cycles,40973
cau_top_eco,bench_latency_cycles,14
cau_top_eco,bench_mpixels_per_s,450
cau_top_eco,cell_area_um2,3712.65
cau_top_eco,core_area_um2,83461.5
cau_top_eco,die_area_um2,84755.6
cau_top_eco,excepted_endpoints,14792
cau_top_eco,exceptions,30
cau_top_eco,hold_slack_ns,0.008534
cau_top_eco,max_delays_ns,13.1111
cau_top_eco,multicycles,3
cau_top_eco,period_ns,1.1111
cau_top_eco,power_mw,196.486
cau_top_eco,setup_slack_ns,0.054273
cau_top_eco,synth_cells,16070
cau_top_eco,timed_endpoints,66075
cau_top_eco,wire_length_um,378976
cau_top_si,bench_cycles,40973
cau_top_si,bench_latency_cycles,14
cau_top_si,bench_mpixels_per_s,450
cau_top_si,cell_area_um2,3714.39
cau_top_si,core_area_um2,83461.5
cau_top_si,die_area_um2,84755.6
cau_top_si,excepted_endpoints,14792
cau_top_si,exceptions,30
cau_top_si,hold_slack_ns,0.008634
cau_top_si,max_delays_ns,13.1111
cau_top_si,multicycles,3
cau_top_si,period_ns,1.1111
cau_top_si,power_mw,196.488
cau_top_si,setup_slack_ns,0.054178
cau_top_si,synth_cells,16070
cau_top_si,timed_endpoints,66075
cau_top_si,wire_length_um,379385
