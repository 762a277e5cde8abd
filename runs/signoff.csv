name,figure,value
spmv_lane,bench_cycles,6802
spmv_lane,bench_run_throughput_pct,100
spmv_lane,cell_area_um2,2681.85
spmv_lane,core_area_um2,9523.42
spmv_lane,die_area_um2,9950.79
spmv_lane,excepted_endpoints,0
spmv_lane,exceptions,2
spmv_lane,hold_slack_ns,0.005909
spmv_lane,period_ns,1.25
spmv_lane,power_mw,29.1133
spmv_lane,setup_slack_ns,0.089195
spmv_lane,synth_cells,11741
spmv_lane,timed_endpoints,14430
spmv_lane,wire_length_um,133535
spmv_reduce,bench_cycles,6802
spmv_reduce,bench_run_throughput_pct,100
spmv_reduce,cell_area_um2,4070.14
spmv_reduce,core_area_um2,9443.17
spmv_reduce,die_area_um2,9965.72
spmv_reduce,excepted_endpoints,0
spmv_reduce,exceptions,2
spmv_reduce,hold_slack_ns,0.004225
spmv_reduce,period_ns,1.25
spmv_reduce,power_mw,37.4592
spmv_reduce,setup_slack_ns,0.109295
spmv_reduce,synth_cells,22950
spmv_reduce,timed_endpoints,21972
spmv_reduce,wire_length_um,161360
