name,figure,value
northing_ecc,bench_empty_read_latency_cycles,5
northing_ecc,bench_gbytes_per_s,64
northing_ecc,bench_idle_end_ns,7170.25
northing_ecc,bench_idle_start_ns,5670.25
northing_ecc,bench_load_end_ns,3233.25
northing_ecc,bench_load_start_ns,1233.25
northing_ecc,cell_area_um2,9312.48
northing_ecc,core_area_um2,19672.9
northing_ecc,die_area_um2,20920.8
northing_ecc,excepted_endpoints,400
northing_ecc,exceptions,18
northing_ecc,hold_slack_ns,0.003991
northing_ecc,max_delays_ns,1
northing_ecc,period_ns,1
northing_ecc,power_mw,71.163
northing_ecc,setup_slack_ns,0.013571
northing_ecc,synth_cells,48960
northing_ecc,timed_endpoints,56924
northing_ecc,wire_length_um,584967
northing_ecc_eco1,bench_empty_read_latency_cycles,5
northing_ecc_eco1,bench_gbytes_per_s,64
northing_ecc_eco1,bench_idle_end_ns,7170.25
northing_ecc_eco1,bench_idle_start_ns,5670.25
northing_ecc_eco1,bench_load_end_ns,3233.25
northing_ecc_eco1,bench_load_start_ns,1233.25
northing_ecc_eco1,cell_area_um2,9313.54
northing_ecc_eco1,core_area_um2,19672.9
northing_ecc_eco1,die_area_um2,20920.8
northing_ecc_eco1,excepted_endpoints,400
northing_ecc_eco1,exceptions,18
northing_ecc_eco1,hold_slack_ns,0.004
northing_ecc_eco1,max_delays_ns,1
northing_ecc_eco1,period_ns,1
northing_ecc_eco1,power_mw,71.1644
northing_ecc_eco1,setup_slack_ns,0.006387
northing_ecc_eco1,synth_cells,48482
northing_ecc_eco1,timed_endpoints,56928
northing_ecc_eco1,wire_length_um,585295
northing_ecc_r12,bench_empty_read_latency_cycles,5
northing_ecc_r12,bench_gbytes_per_s,64
northing_ecc_r12,bench_idle_end_ns,7170.25
northing_ecc_r12,bench_idle_start_ns,5670.25
northing_ecc_r12,bench_load_end_ns,3233.25
northing_ecc_r12,bench_load_start_ns,1233.25
northing_ecc_r12,cell_area_um2,9653.33
northing_ecc_r12,core_area_um2,19672.9
northing_ecc_r12,die_area_um2,20920.8
northing_ecc_r12,excepted_endpoints,400
northing_ecc_r12,exceptions,18
northing_ecc_r12,hold_slack_ns,0.006216
northing_ecc_r12,max_delays_ns,1
northing_ecc_r12,period_ns,1
northing_ecc_r12,power_mw,72.8432
northing_ecc_r12,setup_slack_ns,0.046248
northing_ecc_r12,synth_cells,48538
northing_ecc_r12,timed_endpoints,56952
northing_ecc_r12,wire_length_um,632389
