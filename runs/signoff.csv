name,figure,value
spmv_lane,bench_cycles,6802
spmv_lane,bench_run_throughput_pct,100
spmv_lane,cell_area_um2,2684
spmv_lane,core_area_um2,9523.42
spmv_lane,die_area_um2,9950.79
spmv_lane,excepted_endpoints,0
spmv_lane,exceptions,2
spmv_lane,hold_slack_ns,0.005797
spmv_lane,period_ns,1.25
spmv_lane,power_mw,29.1444
spmv_lane,setup_slack_ns,0.072047
spmv_lane,synth_cells,11741
spmv_lane,timed_endpoints,14432
spmv_lane,wire_length_um,132772
spmv_lane_b,bench_cycles,6802
spmv_lane_b,bench_run_throughput_pct,100
spmv_lane_b,cell_area_um2,2688.55
spmv_lane_b,core_area_um2,9523.42
spmv_lane_b,die_area_um2,9950.79
spmv_lane_b,excepted_endpoints,0
spmv_lane_b,exceptions,2
spmv_lane_b,hold_slack_ns,0.001476
spmv_lane_b,period_ns,1.25
spmv_lane_b,power_mw,29.1471
spmv_lane_b,setup_slack_ns,0.072047
spmv_lane_b,synth_cells,17224
spmv_lane_b,timed_endpoints,14432
spmv_lane_b,wire_length_um,132818
spmv_reduce,bench_cycles,6802
spmv_reduce,bench_run_throughput_pct,100
spmv_reduce,cell_area_um2,4074.88
spmv_reduce,core_area_um2,9443.17
spmv_reduce,die_area_um2,9965.72
spmv_reduce,excepted_endpoints,0
spmv_reduce,exceptions,2
spmv_reduce,hold_slack_ns,0.004861
spmv_reduce,period_ns,1.25
spmv_reduce,power_mw,37.3654
spmv_reduce,setup_slack_ns,0.063465
spmv_reduce,synth_cells,22950
spmv_reduce,timed_endpoints,21974
spmv_reduce,wire_length_um,160640
spmv_reduce_b,bench_cycles,6802
spmv_reduce_b,bench_run_throughput_pct,100
spmv_reduce_b,cell_area_um2,4078.55
spmv_reduce_b,core_area_um2,9443.17
spmv_reduce_b,die_area_um2,9965.72
spmv_reduce_b,excepted_endpoints,0
spmv_reduce_b,exceptions,2
spmv_reduce_b,hold_slack_ns,0.000678
spmv_reduce_b,period_ns,1.25
spmv_reduce_b,power_mw,37.3668
spmv_reduce_b,setup_slack_ns,0.063465
spmv_reduce_b,synth_cells,27371
spmv_reduce_b,timed_endpoints,21974
spmv_reduce_b,wire_length_um,160667
spmv_top,bench_cycles,6802
spmv_top,bench_run_throughput_pct,100
spmv_top,cell_area_um2,1955.78
spmv_top,core_area_um2,61925.6
spmv_top,die_area_um2,63027.6
spmv_top,excepted_endpoints,4
spmv_top,exceptions,4
spmv_top,hold_slack_ns,0.006951
spmv_top,max_delays_ns,1.215
spmv_top,period_ns,1.25
spmv_top,power_mw,159.828
spmv_top,setup_slack_ns,0.195729
spmv_top,synth_cells,6945
spmv_top,timed_endpoints,14964
spmv_top,wire_length_um,171825
spmv_top_b,bench_cycles,6802
spmv_top_b,bench_run_throughput_pct,100
spmv_top_b,cell_area_um2,1957.13
spmv_top_b,core_area_um2,61925.6
spmv_top_b,die_area_um2,63027.6
spmv_top_b,excepted_endpoints,4
spmv_top_b,exceptions,4
spmv_top_b,hold_slack_ns,0.003632
spmv_top_b,max_delays_ns,1.215
spmv_top_b,period_ns,1.25
spmv_top_b,power_mw,159.841
spmv_top_b,setup_slack_ns,0.19561
spmv_top_b,synth_cells,12119
spmv_top_b,timed_endpoints,14964
spmv_top_b,wire_length_um,171851
