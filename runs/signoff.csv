name,figure,value
pcr_slice,bench_header_interval_cycles,8
pcr_slice,bench_idle_end_ns,172300
pcr_slice,bench_idle_start_ns,118540
pcr_slice,bench_load_end_ns,47478
pcr_slice,bench_load_start_ns,17243
pcr_slice,bench_record_latency_cycles,10
pcr_slice,cell_area_um2,321240
pcr_slice,core_area_um2,1.61756e+06
pcr_slice,die_area_um2,1.65566e+06
pcr_slice,excepted_endpoints,0
pcr_slice,exceptions,3
pcr_slice,hold_slack_ns,0.130641
pcr_slice,period_ns,7.5
pcr_slice,power_mw,5.67023
pcr_slice,setup_slack_ns,0.028688
pcr_slice,synth_cells,7460
pcr_slice,timed_endpoints,14379
pcr_slice,wire_length_um,1.27191e+06
pcr_top,bench_header_interval_cycles,8
pcr_top,bench_idle_end_ns,172300
pcr_top,bench_idle_start_ns,118540
pcr_top,bench_load_end_ns,47478
pcr_top,bench_load_start_ns,17243
pcr_top,bench_record_latency_cycles,10
pcr_top,cell_area_um2,855310
pcr_top,core_area_um2,1.92664e+06
pcr_top,die_area_um2,8.92847e+06
pcr_top,excepted_endpoints,1966
pcr_top,exceptions,50
pcr_top,hold_slack_ns,0.066545
pcr_top,max_delays_ns,18.899
pcr_top,period_ns,7.5
pcr_top,power_mw,73.8666
pcr_top,setup_slack_ns,0.110143
pcr_top,synth_cells,26521
pcr_top,timed_endpoints,35498
pcr_top,wire_length_um,3.72786e+06
