name,figure,value
guymon_dcr,bench_cycles,8704
guymon_dcr,bench_descriptor_latency_max,9
guymon_dcr,bench_ingest_beats,6144
guymon_dcr,bench_ingest_cycles,6144
guymon_dcr,bench_window_end_ns,5846.3
guymon_dcr,bench_window_start_ns,1669.06
guymon_dcr,cell_area_um2,11967.5
guymon_dcr,core_area_um2,29509.9
guymon_dcr,die_area_um2,31056.1
guymon_dcr,excepted_endpoints,4163
guymon_dcr,exceptions,22
guymon_dcr,hold_slack_ns,0.008502
guymon_dcr,ingest_beats_per_cycle,1
guymon_dcr,max_delays_ns,27.404
guymon_dcr,period_ns,0.68
guymon_dcr,power_mw,103.557
guymon_dcr,setup_slack_ns,0.030751
guymon_dcr,synth_cells,65323
guymon_dcr,timed_endpoints,88455
guymon_dcr,wire_length_um,825298
guymon_dcr_index_off,bench_cycles,8704
guymon_dcr_index_off,bench_descriptor_latency_max,9
guymon_dcr_index_off,bench_ingest_beats,6144
guymon_dcr_index_off,bench_ingest_cycles,6144
guymon_dcr_index_off,bench_window_end_ns,5846.3
guymon_dcr_index_off,bench_window_start_ns,1669.06
guymon_dcr_index_off,cell_area_um2,12069.7
guymon_dcr_index_off,core_area_um2,29509.9
guymon_dcr_index_off,die_area_um2,31056.1
guymon_dcr_index_off,excepted_endpoints,4189
guymon_dcr_index_off,exceptions,22
guymon_dcr_index_off,hold_slack_ns,0.00809
guymon_dcr_index_off,ingest_beats_per_cycle,1
guymon_dcr_index_off,max_delays_ns,27.404
guymon_dcr_index_off,period_ns,0.68
guymon_dcr_index_off,power_mw,103.621
guymon_dcr_index_off,setup_slack_ns,0.03075
guymon_dcr_index_off,synth_cells,65753
guymon_dcr_index_off,timed_endpoints,88889
guymon_dcr_index_off,wire_length_um,847702
guymon_dcr_lanes5,bench_cycles,8704
guymon_dcr_lanes5,bench_descriptor_latency_max,9
guymon_dcr_lanes5,bench_ingest_beats,6144
guymon_dcr_lanes5,bench_ingest_cycles,6144
guymon_dcr_lanes5,bench_window_end_ns,5846.3
guymon_dcr_lanes5,bench_window_start_ns,1669.06
guymon_dcr_lanes5,cell_area_um2,12086.2
guymon_dcr_lanes5,core_area_um2,29509.9
guymon_dcr_lanes5,die_area_um2,31056.1
guymon_dcr_lanes5,excepted_endpoints,4227
guymon_dcr_lanes5,exceptions,23
guymon_dcr_lanes5,hold_slack_ns,0.006677
guymon_dcr_lanes5,ingest_beats_per_cycle,1
guymon_dcr_lanes5,max_delays_ns,27.404
guymon_dcr_lanes5,period_ns,0.68
guymon_dcr_lanes5,power_mw,102.159
guymon_dcr_lanes5,setup_slack_ns,0.012808
guymon_dcr_lanes5,synth_cells,65794
guymon_dcr_lanes5,timed_endpoints,88936
guymon_dcr_lanes5,wire_length_um,811156
guymon_dcr_lanes8,bench_cycles,8692
guymon_dcr_lanes8,bench_descriptor_latency_max,9
guymon_dcr_lanes8,bench_ingest_beats,6144
guymon_dcr_lanes8,bench_ingest_cycles,6144
guymon_dcr_lanes8,bench_window_end_ns,5846.3
guymon_dcr_lanes8,bench_window_start_ns,1669.06
guymon_dcr_lanes8,cell_area_um2,15956.6
guymon_dcr_lanes8,core_area_um2,36970.2
guymon_dcr_lanes8,die_area_um2,38698.4
guymon_dcr_lanes8,excepted_endpoints,4227
guymon_dcr_lanes8,exceptions,23
guymon_dcr_lanes8,hold_slack_ns,0.011555
guymon_dcr_lanes8,ingest_beats_per_cycle,1
guymon_dcr_lanes8,max_delays_ns,27.404
guymon_dcr_lanes8,period_ns,0.68
guymon_dcr_lanes8,power_mw,142.957
guymon_dcr_lanes8,setup_slack_ns,0.013209
guymon_dcr_lanes8,synth_cells,87153
guymon_dcr_lanes8,timed_endpoints,103768
guymon_dcr_lanes8,wire_length_um,1.17307e+06
