name,figure,value
spmv_lane,bench_cycles,6802
spmv_lane,bench_run_throughput_pct,100
spmv_lane,cell_area_um2,2695.83
spmv_lane,core_area_um2,9523.42
spmv_lane,die_area_um2,9950.79
spmv_lane,excepted_endpoints,0
spmv_lane,exceptions,2
spmv_lane,hold_slack_ns,0.005413
spmv_lane,period_ns,1.25
spmv_lane,power_mw,29.1405
spmv_lane,setup_slack_ns,0.075944
spmv_lane,synth_cells,11741
spmv_lane,timed_endpoints,14432
spmv_lane,wire_length_um,132575
spmv_reduce,bench_cycles,6802
spmv_reduce,bench_run_throughput_pct,100
spmv_reduce,cell_area_um2,4111.5
spmv_reduce,core_area_um2,9443.17
spmv_reduce,die_area_um2,9965.72
spmv_reduce,excepted_endpoints,0
spmv_reduce,exceptions,2
spmv_reduce,hold_slack_ns,0.005658
spmv_reduce,period_ns,1.25
spmv_reduce,power_mw,37.9271
spmv_reduce,setup_slack_ns,0.078653
spmv_reduce,synth_cells,22950
spmv_reduce,timed_endpoints,21974
spmv_reduce,wire_length_um,162354
