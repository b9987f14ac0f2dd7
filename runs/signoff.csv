name,figure,value
artifact_subtractor,bench_event_cycles,8265
artifact_subtractor,bench_lanes,1
artifact_subtractor,bench_window_cycles,129
artifact_subtractor,cell_area_um2,1.1782e+06
artifact_subtractor,core_area_um2,6.04549e+06
artifact_subtractor,die_area_um2,6.1577e+06
artifact_subtractor,excepted_endpoints,6940
artifact_subtractor,exceptions,16
artifact_subtractor,hold_slack_ns,0.045238
artifact_subtractor,lane_cycles_per_window,129.141
artifact_subtractor,max_delays_ns,8.47
artifact_subtractor,period_ns,8.47
artifact_subtractor,power_mw,106.351
artifact_subtractor,setup_slack_ns,0.377728
artifact_subtractor,synth_cells,103955
artifact_subtractor,timed_endpoints,65691
artifact_subtractor,wire_length_um,7.72003e+06
artifact_subtractor_eco1,bench_event_cycles,8265
artifact_subtractor_eco1,bench_lanes,1
artifact_subtractor_eco1,bench_window_cycles,129
artifact_subtractor_eco1,cell_area_um2,1.18511e+06
artifact_subtractor_eco1,core_area_um2,6.04549e+06
artifact_subtractor_eco1,die_area_um2,6.1577e+06
artifact_subtractor_eco1,excepted_endpoints,6916
artifact_subtractor_eco1,exceptions,16
artifact_subtractor_eco1,hold_slack_ns,0.05433
artifact_subtractor_eco1,lane_cycles_per_window,129.141
artifact_subtractor_eco1,max_delays_ns,8.47
artifact_subtractor_eco1,period_ns,8.47
artifact_subtractor_eco1,power_mw,105.157
artifact_subtractor_eco1,setup_slack_ns,0.166173
artifact_subtractor_eco1,synth_cells,100396
artifact_subtractor_eco1,timed_endpoints,63547
artifact_subtractor_eco1,wire_length_um,7.67839e+06
