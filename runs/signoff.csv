name,figure,value
leduc_mrx,bench_cycles,15453
leduc_mrx,bench_fpdus_per_cycle,1.001
leduc_mrx,bench_ingress_bytes_per_cycle,32
leduc_mrx,bench_workload_window_end_ns,9712.3
leduc_mrx,bench_workload_window_start_ns,1699.3
leduc_mrx,cell_area_um2,16650.3
leduc_mrx,core_area_um2,47212.4
leduc_mrx,die_area_um2,49167.8
leduc_mrx,die_aspect,1.39078
leduc_mrx,excepted_endpoints,5389
leduc_mrx,exceptions,31
leduc_mrx,hold_slack_ns,8.8e-05
leduc_mrx,max_delays_ns,2.669
leduc_mrx,period_ns,1
leduc_mrx,power_mw,122.741
leduc_mrx,setup_slack_ns,0.001077
leduc_mrx,synth_cells,116861
leduc_mrx,timed_endpoints,103954
leduc_mrx,wire_length_um,1.02465e+06
