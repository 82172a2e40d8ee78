name,figure,value
leduc_mrx,bench_cycles,15453
leduc_mrx,bench_fpdus_per_cycle,1.001
leduc_mrx,bench_ingress_bytes_per_cycle,32
leduc_mrx,bench_workload_window_end_ns,9712.3
leduc_mrx,bench_workload_window_start_ns,1699.3
leduc_mrx,cell_area_um2,16705.6
leduc_mrx,core_area_um2,47242.1
leduc_mrx,die_area_um2,49228.6
leduc_mrx,die_aspect,1.39079
leduc_mrx,excepted_endpoints,5389
leduc_mrx,exceptions,31
leduc_mrx,hold_slack_ns,0.003576
leduc_mrx,max_delays_ns,2.669
leduc_mrx,period_ns,1
leduc_mrx,power_mw,89.3683
leduc_mrx,setup_slack_ns,0.002547
leduc_mrx,synth_cells,117697
leduc_mrx,timed_endpoints,103693
leduc_mrx,wire_length_um,1.03762e+06
