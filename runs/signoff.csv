name,figure,value
dms_home,bench_read_latency_max_ns,20
dms_home,bench_read_latency_ns,20
dms_home,bench_requests_per_cclk_cycle,3.998
dms_home,bench_requests_per_cycle,4
dms_home,bench_requests_per_cycle_fast_link,2.52
dms_home,bench_requests_per_cycle_mixed,3.364
dms_home,bench_requests_per_cycle_writes,2.498
dms_home,bench_workload_from_ns,902
dms_home,bench_workload_to_ns,2902
dms_home,cell_area_um2,16210.4
dms_home,core_area_um2,70442.4
dms_home,die_area_um2,70585.9
dms_home,excepted_endpoints,3112
dms_home,exceptions,18
dms_home,hold_slack_ns,0.00444
dms_home,max_delays_ns,0.952
dms_home,period_ns,0.952
dms_home,power_mw,108.1
dms_home,setup_slack_ns,0.014825
dms_home,synth_cells,119732
dms_home,timed_endpoints,110415
dms_home,wire_length_um,1.05064e+06
