name,figure,value
kyoga_dbf,bench_frame_cycles,16
kyoga_dbf,bench_latency_cycles,44
kyoga_dbf,bench_sync1_latency_cycles,44
kyoga_dbf,bench_sync2_latency_cycles,44
kyoga_dbf,bench_sync3_latency_cycles,44
kyoga_dbf,bench_sync4_latency_cycles,44
kyoga_dbf,cell_area_um2,8394.35
kyoga_dbf,core_area_um2,22212.9
kyoga_dbf,die_area_um2,23022.4
kyoga_dbf,excepted_endpoints,364
kyoga_dbf,exceptions,17
kyoga_dbf,hold_slack_ns,0.009249
kyoga_dbf,max_delays_ns,14.4445
kyoga_dbf,period_ns,0.8889
kyoga_dbf,power_mw,47.9766
kyoga_dbf,setup_slack_ns,0.104863
kyoga_dbf,synth_cells,49335
kyoga_dbf,timed_endpoints,41712
kyoga_dbf,wire_length_um,310497
kyoga_dbf_1250,bench_frame_cycles,16
kyoga_dbf_1250,bench_latency_cycles,44
kyoga_dbf_1250,bench_sync1_latency_cycles,44
kyoga_dbf_1250,bench_sync2_latency_cycles,44
kyoga_dbf_1250,bench_sync3_latency_cycles,44
kyoga_dbf_1250,bench_sync4_latency_cycles,44
kyoga_dbf_1250,cell_area_um2,8394.35
kyoga_dbf_1250,core_area_um2,22212.9
kyoga_dbf_1250,die_area_um2,23022.4
kyoga_dbf_1250,excepted_endpoints,364
kyoga_dbf_1250,exceptions,17
kyoga_dbf_1250,hold_slack_ns,0.009249
kyoga_dbf_1250,max_delays_ns,14
kyoga_dbf_1250,period_ns,0.8
kyoga_dbf_1250,power_mw,51.6435
kyoga_dbf_1250,setup_slack_ns,0.015963
kyoga_dbf_1250,synth_cells,49335
kyoga_dbf_1250,timed_endpoints,41712
kyoga_dbf_1250,wire_length_um,310497
kyoga_dbf_eco1,bench_frame_cycles,16
kyoga_dbf_eco1,bench_latency_cycles,44
kyoga_dbf_eco1,bench_sync1_latency_cycles,44
kyoga_dbf_eco1,bench_sync2_latency_cycles,44
kyoga_dbf_eco1,bench_sync3_latency_cycles,44
kyoga_dbf_eco1,bench_sync4_latency_cycles,44
kyoga_dbf_eco1,cell_area_um2,8696.36
kyoga_dbf_eco1,core_area_um2,22212.9
kyoga_dbf_eco1,die_area_um2,23022.4
kyoga_dbf_eco1,excepted_endpoints,360
kyoga_dbf_eco1,exceptions,17
kyoga_dbf_eco1,hold_slack_ns,0.007266
kyoga_dbf_eco1,max_delays_ns,14.4445
kyoga_dbf_eco1,period_ns,0.8889
kyoga_dbf_eco1,power_mw,53.2617
kyoga_dbf_eco1,setup_slack_ns,0.014314
kyoga_dbf_eco1,synth_cells,57105
kyoga_dbf_eco1,timed_endpoints,42371
kyoga_dbf_eco1,wire_length_um,324355
