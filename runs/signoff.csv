name,figure,value
mcw,bench_cell_interval,2
mcw,bench_cycles,7932
mcw,bench_descriptor_interval,1
mcw,bench_idle_end_ns,6516.8
mcw,bench_idle_start_ns,2988.8
mcw,bench_mbist_cycles,2576
mcw,bench_rd_ready_after_reset,3
mcw,bench_rel_ready_after_reset,66
mcw,bench_release_interval,1
mcw,bench_release_to_reuse,7
mcw,bench_workload_end_ns,7346.5
mcw,bench_workload_start_ns,2642.5
mcw,cell_area_um2,10432.7
mcw,core_area_um2,43614.3
mcw,die_area_um2,44997.8
mcw,die_aspect,1.4
mcw,excepted_endpoints,696
mcw,exceptions,24
mcw,hold_slack_ns,0.002975
mcw,max_delays_ns,31.176
mcw,period_ns,1.176
mcw,power_mw,66.8253
mcw,setup_slack_ns,0.106727
mcw,synth_cells,44157
mcw,timed_endpoints,163522
mcw,wire_length_um,790213
mcw-1.2,bench_cell_interval,2
mcw-1.2,bench_cycles,7932
mcw-1.2,bench_descriptor_interval,1
mcw-1.2,bench_idle_end_ns,6516.8
mcw-1.2,bench_idle_start_ns,2988.8
mcw-1.2,bench_mbist_cycles,2576
mcw-1.2,bench_rd_ready_after_reset,3
mcw-1.2,bench_rel_ready_after_reset,66
mcw-1.2,bench_release_interval,1
mcw-1.2,bench_release_to_reuse,7
mcw-1.2,bench_workload_end_ns,7346.5
mcw-1.2,bench_workload_start_ns,2642.5
mcw-1.2,cell_area_um2,10302.9
mcw-1.2,core_area_um2,43614.3
mcw-1.2,die_area_um2,44997.8
mcw-1.2,die_aspect,1.4
mcw-1.2,excepted_endpoints,696
mcw-1.2,exceptions,25
mcw-1.2,hold_slack_ns,0.00302
mcw-1.2,max_delays_ns,31.176
mcw-1.2,period_ns,1.176
mcw-1.2,power_mw,62.9422
mcw-1.2,setup_slack_ns,0.098632
mcw-1.2,synth_cells,45376
mcw-1.2,timed_endpoints,145153
mcw-1.2,wire_length_um,742107
