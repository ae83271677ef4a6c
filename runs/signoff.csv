name,figure,value
butterwort_mc,bench_cycles,11232
butterwort_mc,bench_full_end_ns,5945.9
butterwort_mc,bench_full_start_ns,4632.2
butterwort_mc,bench_hit_latency_cycles,3
butterwort_mc,bench_idle_end_ns,14008.4
butterwort_mc,bench_idle_start_ns,5958.4
butterwort_mc,bench_read_cycles_per_line,2
butterwort_mc,bench_read_latency_cycles,4
butterwort_mc,bench_write_cycles_per_line,2
butterwort_mc,cell_area_um2,14990.9
butterwort_mc,core_area_um2,24748.2
butterwort_mc,die_area_um2,26153.5
butterwort_mc,excepted_endpoints,1072
butterwort_mc,exceptions,13
butterwort_mc,hold_slack_ns,0.001707
butterwort_mc,max_delays_ns,6.25
butterwort_mc,period_ns,1.25
butterwort_mc,power_mw,44.037
butterwort_mc,setup_slack_ns,0.004828
butterwort_mc,synth_cells,82561
butterwort_mc,timed_endpoints,56058
butterwort_mc,wire_length_um,941937
