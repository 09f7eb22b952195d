name,figure,value
pcr_slice,bench_header_interval_cycles,8
pcr_slice,bench_idle_end_ns,172300
pcr_slice,bench_idle_start_ns,118540
pcr_slice,bench_load_end_ns,47478
pcr_slice,bench_load_start_ns,17243
pcr_slice,bench_record_latency_cycles,10
pcr_slice,cell_area_um2,321566
pcr_slice,core_area_um2,1.61756e+06
pcr_slice,die_area_um2,1.65566e+06
pcr_slice,excepted_endpoints,0
pcr_slice,exceptions,3
pcr_slice,hold_slack_ns,0.124324
pcr_slice,period_ns,7.5
pcr_slice,power_mw,5.66144
pcr_slice,setup_slack_ns,0.017783
pcr_slice,synth_cells,7460
pcr_slice,timed_endpoints,14379
pcr_slice,wire_length_um,1.26437e+06
pcr_slice_square,bench_header_interval_cycles,8
pcr_slice_square,bench_idle_end_ns,172300
pcr_slice_square,bench_idle_start_ns,118540
pcr_slice_square,bench_load_end_ns,47478
pcr_slice_square,bench_load_start_ns,17243
pcr_slice_square,bench_record_latency_cycles,10
pcr_slice_square,cell_area_um2,317077
pcr_slice_square,core_area_um2,1.61656e+06
pcr_slice_square,die_area_um2,1.65464e+06
pcr_slice_square,excepted_endpoints,0
pcr_slice_square,exceptions,3
pcr_slice_square,hold_slack_ns,0.109967
pcr_slice_square,period_ns,7.5
pcr_slice_square,power_mw,5.4847
pcr_slice_square,setup_slack_ns,0.093376
pcr_slice_square,synth_cells,7460
pcr_slice_square,timed_endpoints,14379
pcr_slice_square,wire_length_um,1.07513e+06
pcr_top,bench_header_interval_cycles,8
pcr_top,bench_idle_end_ns,172300
pcr_top,bench_idle_start_ns,118540
pcr_top,bench_load_end_ns,47478
pcr_top,bench_load_start_ns,17243
pcr_top,bench_record_latency_cycles,10
pcr_top,cell_area_um2,842774
pcr_top,core_area_um2,1.92664e+06
pcr_top,die_area_um2,8.92847e+06
pcr_top,excepted_endpoints,1986
pcr_top,exceptions,50
pcr_top,hold_slack_ns,0.044442
pcr_top,max_delays_ns,18.899
pcr_top,period_ns,7.5
pcr_top,power_mw,72.7396
pcr_top,setup_slack_ns,0.158789
pcr_top,synth_cells,26896
pcr_top,timed_endpoints,35454
pcr_top,wire_length_um,3.80797e+06
pcr_top_square,bench_header_interval_cycles,8
pcr_top_square,bench_idle_end_ns,172300
pcr_top_square,bench_idle_start_ns,118540
pcr_top_square,bench_load_end_ns,47478
pcr_top_square,bench_load_start_ns,17243
pcr_top_square,bench_record_latency_cycles,10
pcr_top_square,cell_area_um2,834624
pcr_top_square,core_area_um2,9.02284e+06
pcr_top_square,die_area_um2,9.11173e+06
pcr_top_square,excepted_endpoints,1986
pcr_top_square,exceptions,50
pcr_top_square,hold_slack_ns,0.047707
pcr_top_square,max_delays_ns,18.899
pcr_top_square,period_ns,7.5
pcr_top_square,power_mw,71.9838
pcr_top_square,setup_slack_ns,0.072759
pcr_top_square,synth_cells,26963
pcr_top_square,timed_endpoints,35454
pcr_top_square,wire_length_um,3.67798e+06
