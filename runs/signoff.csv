name,figure,value
spmv_lane,bench_cycles,6802
spmv_lane,bench_run_throughput_pct,100
spmv_lane,cell_area_um2,2703.23
spmv_lane,core_area_um2,7623.59
spmv_lane,die_area_um2,8006.17
spmv_lane,excepted_endpoints,0
spmv_lane,exceptions,2
spmv_lane,hold_slack_ns,0.005735
spmv_lane,period_ns,1.25
spmv_lane,power_mw,29.4467
spmv_lane,setup_slack_ns,0.090323
spmv_lane,synth_cells,11741
spmv_lane,timed_endpoints,14432
spmv_lane,wire_length_um,125526
spmv_lane_b,bench_cycles,6802
spmv_lane_b,bench_run_throughput_pct,100
spmv_lane_b,cell_area_um2,2705.48
spmv_lane_b,core_area_um2,7623.59
spmv_lane_b,die_area_um2,8006.17
spmv_lane_b,excepted_endpoints,0
spmv_lane_b,exceptions,2
spmv_lane_b,hold_slack_ns,0.002052
spmv_lane_b,period_ns,1.25
spmv_lane_b,power_mw,29.4472
spmv_lane_b,setup_slack_ns,0.090323
spmv_lane_b,synth_cells,17436
spmv_lane_b,timed_endpoints,14432
spmv_lane_b,wire_length_um,125548
spmv_reduce,bench_cycles,6802
spmv_reduce,bench_run_throughput_pct,100
spmv_reduce,cell_area_um2,4079.24
spmv_reduce,core_area_um2,7390.31
spmv_reduce,die_area_um2,7864.92
spmv_reduce,excepted_endpoints,0
spmv_reduce,exceptions,2
spmv_reduce,hold_slack_ns,0.005403
spmv_reduce,period_ns,1.25
spmv_reduce,power_mw,37.7146
spmv_reduce,setup_slack_ns,0.067927
spmv_reduce,synth_cells,22950
spmv_reduce,timed_endpoints,21974
spmv_reduce,wire_length_um,153855
spmv_reduce_b,bench_cycles,6802
spmv_reduce_b,bench_run_throughput_pct,100
spmv_reduce_b,cell_area_um2,4080.87
spmv_reduce_b,core_area_um2,7390.31
spmv_reduce_b,die_area_um2,7864.92
spmv_reduce_b,excepted_endpoints,0
spmv_reduce_b,exceptions,2
spmv_reduce_b,hold_slack_ns,0.001645
spmv_reduce_b,period_ns,1.25
spmv_reduce_b,power_mw,37.7148
spmv_reduce_b,setup_slack_ns,0.067934
spmv_reduce_b,synth_cells,26921
spmv_reduce_b,timed_endpoints,21974
spmv_reduce_b,wire_length_um,153879
spmv_top,bench_cycles,6802
spmv_top,bench_run_throughput_pct,100
spmv_top,cell_area_um2,1923.95
spmv_top,core_area_um2,50075
spmv_top,die_area_um2,51063.1
spmv_top,excepted_endpoints,4
spmv_top,exceptions,4
spmv_top,hold_slack_ns,0.006465
spmv_top,max_delays_ns,1.215
spmv_top,period_ns,1.25
spmv_top,power_mw,160.968
spmv_top,setup_slack_ns,0.208636
spmv_top,synth_cells,6933
spmv_top,timed_endpoints,14964
spmv_top,wire_length_um,149578
spmv_top_b,bench_cycles,6802
spmv_top_b,bench_run_throughput_pct,100
spmv_top_b,cell_area_um2,1928.03
spmv_top_b,core_area_um2,50075
spmv_top_b,die_area_um2,51063.1
spmv_top_b,excepted_endpoints,4
spmv_top_b,exceptions,4
spmv_top_b,hold_slack_ns,0.003804
spmv_top_b,max_delays_ns,1.215
spmv_top_b,period_ns,1.25
spmv_top_b,power_mw,160.972
spmv_top_b,setup_slack_ns,0.210617
spmv_top_b,synth_cells,12231
spmv_top_b,timed_endpoints,14964
spmv_top_b,wire_length_um,149636
