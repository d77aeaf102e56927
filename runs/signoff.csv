name,figure,value
adelaide_ibp,bench_cycles,29959
adelaide_ibp,bench_header_hold_cycles,3
adelaide_ibp,bench_sample_stall_cycles,0
adelaide_ibp,bench_sample_stall_cycles_mix,0
adelaide_ibp,bench_sample_stall_cycles_seg512,0
adelaide_ibp,bench_segment_gap_cycles,1
adelaide_ibp,bench_segment_gap_cycles_mix,1
adelaide_ibp,bench_segment_gap_cycles_seg512,1
adelaide_ibp,bench_table_access_wait_cycles,6
adelaide_ibp,bench_workload_end_ns,254955
adelaide_ibp,bench_workload_start_ns,189011
adelaide_ibp,cell_area_um2,861063
adelaide_ibp,core_area_um2,3.44179e+06
adelaide_ibp,die_area_um2,3.47369e+06
adelaide_ibp,excepted_endpoints,5486
adelaide_ibp,exceptions,14
adelaide_ibp,hold_slack_ns,0.074199
adelaide_ibp,max_delays_ns,48.51
adelaide_ibp,period_ns,8.51
adelaide_ibp,power_mw,51.2756
adelaide_ibp,setup_slack_ns,0.715227
adelaide_ibp,synth_cells,44878
adelaide_ibp,timed_endpoints,41014
adelaide_ibp,wire_length_um,2.48667e+06
adelaide_ibp_compact,bench_cycles,29959
adelaide_ibp_compact,bench_header_hold_cycles,3
adelaide_ibp_compact,bench_sample_stall_cycles,0
adelaide_ibp_compact,bench_sample_stall_cycles_mix,0
adelaide_ibp_compact,bench_sample_stall_cycles_seg512,0
adelaide_ibp_compact,bench_segment_gap_cycles,1
adelaide_ibp_compact,bench_segment_gap_cycles_mix,1
adelaide_ibp_compact,bench_segment_gap_cycles_seg512,1
adelaide_ibp_compact,bench_table_access_wait_cycles,6
adelaide_ibp_compact,bench_workload_end_ns,254955
adelaide_ibp_compact,bench_workload_start_ns,189011
adelaide_ibp_compact,cell_area_um2,848753
adelaide_ibp_compact,core_area_um2,2.64278e+06
adelaide_ibp_compact,die_area_um2,2.67074e+06
adelaide_ibp_compact,excepted_endpoints,5334
adelaide_ibp_compact,exceptions,14
adelaide_ibp_compact,hold_slack_ns,0.071562
adelaide_ibp_compact,max_delays_ns,48.51
adelaide_ibp_compact,period_ns,8.51
adelaide_ibp_compact,power_mw,48.673
adelaide_ibp_compact,setup_slack_ns,0.822449
adelaide_ibp_compact,synth_cells,44877
adelaide_ibp_compact,timed_endpoints,40795
adelaide_ibp_compact,wire_length_um,2.44591e+06
adelaide_ibp_eco,bench_cycles,29959
adelaide_ibp_eco,bench_header_hold_cycles,3
adelaide_ibp_eco,bench_sample_stall_cycles,0
adelaide_ibp_eco,bench_sample_stall_cycles_mix,0
adelaide_ibp_eco,bench_sample_stall_cycles_seg512,0
adelaide_ibp_eco,bench_segment_gap_cycles,1
adelaide_ibp_eco,bench_segment_gap_cycles_mix,1
adelaide_ibp_eco,bench_segment_gap_cycles_seg512,1
adelaide_ibp_eco,bench_table_access_wait_cycles,6
adelaide_ibp_eco,bench_workload_end_ns,254955
adelaide_ibp_eco,bench_workload_start_ns,189011
adelaide_ibp_eco,cell_area_um2,861063
adelaide_ibp_eco,core_area_um2,3.44179e+06
adelaide_ibp_eco,die_area_um2,3.47369e+06
adelaide_ibp_eco,excepted_endpoints,5498
adelaide_ibp_eco,exceptions,14
adelaide_ibp_eco,hold_slack_ns,0.074199
adelaide_ibp_eco,max_delays_ns,48.51
adelaide_ibp_eco,period_ns,8.51
adelaide_ibp_eco,power_mw,51.2817
adelaide_ibp_eco,setup_slack_ns,0.715226
adelaide_ibp_eco,synth_cells,44877
adelaide_ibp_eco,timed_endpoints,41041
adelaide_ibp_eco,wire_length_um,2.49519e+06
adelaide_ibp_fast,bench_cycles,32058
adelaide_ibp_fast,bench_header_hold_cycles,3
adelaide_ibp_fast,bench_sample_stall_cycles,0
adelaide_ibp_fast,bench_sample_stall_cycles_mix,0
adelaide_ibp_fast,bench_sample_stall_cycles_seg512,0
adelaide_ibp_fast,bench_segment_gap_cycles,1
adelaide_ibp_fast,bench_segment_gap_cycles_mix,1
adelaide_ibp_fast,bench_segment_gap_cycles_seg512,1
adelaide_ibp_fast,bench_table_access_wait_cycles,6
adelaide_ibp_fast,bench_workload_end_ns,237233
adelaide_ibp_fast,bench_workload_start_ns,179446
adelaide_ibp_fast,cell_area_um2,874690
adelaide_ibp_fast,core_area_um2,3.44179e+06
adelaide_ibp_fast,die_area_um2,3.47369e+06
adelaide_ibp_fast,excepted_endpoints,5534
adelaide_ibp_fast,exceptions,14
adelaide_ibp_fast,hold_slack_ns,0.070488
adelaide_ibp_fast,max_delays_ns,47.4
adelaide_ibp_fast,period_ns,7.4
adelaide_ibp_fast,power_mw,56.8397
adelaide_ibp_fast,setup_slack_ns,0.137373
adelaide_ibp_fast,synth_cells,47052
adelaide_ibp_fast,timed_endpoints,41095
adelaide_ibp_fast,wire_length_um,2.5129e+06
