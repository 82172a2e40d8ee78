name,figure,value
leduc_mrx,bench_cycles,14933
leduc_mrx,bench_fpdus_per_cycle,1.003
leduc_mrx,bench_ingress_bytes_per_cycle,32
leduc_mrx,bench_workload_window_end_ns,9452.3
leduc_mrx,bench_workload_window_start_ns,1439.3
leduc_mrx,cell_area_um2,14952.4
leduc_mrx,core_area_um2,43958.4
leduc_mrx,die_area_um2,45865
leduc_mrx,die_aspect,1.39046
leduc_mrx,excepted_endpoints,5441
leduc_mrx,exceptions,31
leduc_mrx,hold_slack_ns,0.00371
leduc_mrx,max_delays_ns,2.669
leduc_mrx,period_ns,1
leduc_mrx,power_mw,87.2272
leduc_mrx,setup_slack_ns,0.001492
leduc_mrx,synth_cells,103820
leduc_mrx,timed_endpoints,101831
leduc_mrx,wire_length_um,880460
