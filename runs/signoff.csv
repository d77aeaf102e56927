name,figure,value
adelaide_ibp,bench_cycles,32576
adelaide_ibp,bench_header_hold_cycles,3
adelaide_ibp,bench_sample_stall_cycles,0
adelaide_ibp,bench_sample_stall_cycles_mix,0
adelaide_ibp,bench_sample_stall_cycles_seg512,0
adelaide_ibp,bench_segment_gap_cycles,1
adelaide_ibp,bench_segment_gap_cycles_mix,1
adelaide_ibp,bench_segment_gap_cycles_seg512,1
adelaide_ibp,bench_table_access_wait_cycles,7
adelaide_ibp,bench_workload_end_ns,277226
adelaide_ibp,bench_workload_start_ns,210448
adelaide_ibp,cell_area_um2,855609
adelaide_ibp,core_area_um2,3.42379e+06
adelaide_ibp,die_area_um2,3.4556e+06
adelaide_ibp,excepted_endpoints,5812
adelaide_ibp,exceptions,12
adelaide_ibp,hold_slack_ns,0.075845
adelaide_ibp,max_delays_ns,48.51
adelaide_ibp,period_ns,8.51
adelaide_ibp,power_mw,49.4277
adelaide_ibp,setup_slack_ns,1.03464
adelaide_ibp,synth_cells,44878
adelaide_ibp,timed_endpoints,41020
adelaide_ibp,wire_length_um,2.47019e+06
