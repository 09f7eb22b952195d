name,figure,value
pcr_slice,bench_header_interval_cycles,8
pcr_slice,bench_idle_end_ns,189326
pcr_slice,bench_idle_start_ns,129595
pcr_slice,bench_load_end_ns,50850
pcr_slice,bench_load_start_ns,17268
pcr_slice,bench_record_latency_cycles,10
pcr_slice,cell_area_um2,323830
pcr_slice,core_area_um2,1.619e+06
pcr_slice,die_area_um2,1.65711e+06
pcr_slice,excepted_endpoints,0
pcr_slice,exceptions,3
pcr_slice,hold_slack_ns,0.113157
pcr_slice,period_ns,8.333
pcr_slice,power_mw,5.07355
pcr_slice,setup_slack_ns,0.246208
pcr_slice,synth_cells,7596
pcr_slice,timed_endpoints,14379
pcr_slice,wire_length_um,1.52452e+06
pcr_top,bench_header_interval_cycles,8
pcr_top,bench_idle_end_ns,189326
pcr_top,bench_idle_start_ns,129595
pcr_top,bench_load_end_ns,50850
pcr_top,bench_load_start_ns,17268
pcr_top,bench_record_latency_cycles,10
pcr_top,cell_area_um2,831719
pcr_top,core_area_um2,1.91122e+06
pcr_top,die_area_um2,8.91893e+06
pcr_top,excepted_endpoints,1966
pcr_top,exceptions,50
pcr_top,hold_slack_ns,0.060423
pcr_top,max_delays_ns,19.732
pcr_top,period_ns,8.333
pcr_top,power_mw,65.9214
pcr_top,setup_slack_ns,0.430375
pcr_top,synth_cells,26514
pcr_top,timed_endpoints,35498
pcr_top,wire_length_um,3.64602e+06
