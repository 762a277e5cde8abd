name,figure,value
spmv_lane,bench_cycles,6802
spmv_lane,bench_run_throughput_pct,100
spmv_lane,cell_area_um2,2751.8
spmv_lane,core_area_um2,7623.59
spmv_lane,die_area_um2,8006.17
spmv_lane,excepted_endpoints,0
spmv_lane,exceptions,2
spmv_lane,hold_slack_ns,0.005071
spmv_lane,period_ns,1.25
spmv_lane,power_mw,29.6823
spmv_lane,setup_slack_ns,0.110452
spmv_lane,synth_cells,11749
spmv_lane,timed_endpoints,14508
spmv_lane,wire_length_um,127258
spmv_lane_b,bench_cycles,6802
spmv_lane_b,bench_run_throughput_pct,100
spmv_lane_b,cell_area_um2,2753.9
spmv_lane_b,core_area_um2,7623.59
spmv_lane_b,die_area_um2,8006.17
spmv_lane_b,excepted_endpoints,0
spmv_lane_b,exceptions,2
spmv_lane_b,hold_slack_ns,0.00158
spmv_lane_b,period_ns,1.25
spmv_lane_b,power_mw,29.6826
spmv_lane_b,setup_slack_ns,0.110452
spmv_lane_b,synth_cells,17821
spmv_lane_b,timed_endpoints,14508
spmv_lane_b,wire_length_um,127282
spmv_reduce,bench_cycles,6802
spmv_reduce,bench_run_throughput_pct,100
spmv_reduce,cell_area_um2,4189.8
spmv_reduce,core_area_um2,7315.66
spmv_reduce,die_area_um2,7789.29
spmv_reduce,excepted_endpoints,0
spmv_reduce,exceptions,2
spmv_reduce,hold_slack_ns,0.004873
spmv_reduce,period_ns,1.25
spmv_reduce,power_mw,38.1636
spmv_reduce,setup_slack_ns,0.075421
spmv_reduce,synth_cells,22780
spmv_reduce,timed_endpoints,22082
spmv_reduce,wire_length_um,160515
spmv_reduce_b,bench_cycles,6802
spmv_reduce_b,bench_run_throughput_pct,100
spmv_reduce_b,cell_area_um2,4192.71
spmv_reduce_b,core_area_um2,7315.66
spmv_reduce_b,die_area_um2,7789.29
spmv_reduce_b,excepted_endpoints,0
spmv_reduce_b,exceptions,2
spmv_reduce_b,hold_slack_ns,0.002059
spmv_reduce_b,period_ns,1.25
spmv_reduce_b,power_mw,38.1638
spmv_reduce_b,setup_slack_ns,0.075421
spmv_reduce_b,synth_cells,27675
spmv_reduce_b,timed_endpoints,22082
spmv_reduce_b,wire_length_um,160566
spmv_reduce_c,bench_cycles,6802
spmv_reduce_c,bench_run_throughput_pct,100
spmv_reduce_c,cell_area_um2,4192.71
spmv_reduce_c,core_area_um2,7315.66
spmv_reduce_c,die_area_um2,7789.29
spmv_reduce_c,excepted_endpoints,0
spmv_reduce_c,exceptions,2
spmv_reduce_c,hold_slack_ns,0.002062
spmv_reduce_c,period_ns,1.25
spmv_reduce_c,power_mw,38.1687
spmv_reduce_c,setup_slack_ns,0.074993
spmv_reduce_c,synth_cells,22848
spmv_reduce_c,timed_endpoints,22102
spmv_reduce_c,wire_length_um,161979
spmv_top,bench_cycles,6802
spmv_top,bench_run_throughput_pct,100
spmv_top,cell_area_um2,1947.55
spmv_top,core_area_um2,49994.7
spmv_top,die_area_um2,50981.9
spmv_top,excepted_endpoints,4
spmv_top,exceptions,4
spmv_top,hold_slack_ns,0.007257
spmv_top,max_delays_ns,1.215
spmv_top,period_ns,1.25
spmv_top,power_mw,162.339
spmv_top,setup_slack_ns,0.209821
spmv_top,synth_cells,6958
spmv_top,timed_endpoints,15016
spmv_top,wire_length_um,149184
spmv_top_b,bench_cycles,6802
spmv_top_b,bench_run_throughput_pct,100
spmv_top_b,cell_area_um2,1948.6
spmv_top_b,core_area_um2,49994.7
spmv_top_b,die_area_um2,50981.9
spmv_top_b,excepted_endpoints,4
spmv_top_b,exceptions,4
spmv_top_b,hold_slack_ns,0.003951
spmv_top_b,max_delays_ns,1.215
spmv_top_b,period_ns,1.25
spmv_top_b,power_mw,162.342
spmv_top_b,setup_slack_ns,0.209811
spmv_top_b,synth_cells,12264
spmv_top_b,timed_endpoints,15016
spmv_top_b,wire_length_um,149196
spmv_top_c,bench_cycles,6802
spmv_top_c,bench_run_throughput_pct,100
spmv_top_c,cell_area_um2,1948.6
spmv_top_c,core_area_um2,49994.7
spmv_top_c,die_area_um2,50981.9
spmv_top_c,excepted_endpoints,4
spmv_top_c,exceptions,4
spmv_top_c,hold_slack_ns,0.003951
spmv_top_c,max_delays_ns,1.215
spmv_top_c,period_ns,1.25
spmv_top_c,power_mw,162.347
spmv_top_c,setup_slack_ns,0.210061
spmv_top_c,synth_cells,12264
spmv_top_c,timed_endpoints,15016
spmv_top_c,wire_length_um,149196
