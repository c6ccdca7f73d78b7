name,figure,value
sunward_mru,bench_ack_to_retire_cycles,7
sunward_mru,bench_ingress_to_flit_cycles,8
sunward_mru,bench_line_rate_pct,77.75
sunward_mru,bench_path_down_to_last_flit_cycles,7
sunward_mru,bench_peak_rate_pct,100
sunward_mru,bench_tracker_depth,201
sunward_mru,cell_area_um2,10470.6
sunward_mru,core_area_um2,60063
sunward_mru,die_area_um2,61141.7
sunward_mru,excepted_endpoints,998
sunward_mru,exceptions,8
sunward_mru,hold_slack_ns,0.003601
sunward_mru,max_delays_ns,0.9398
sunward_mru,period_ns,0.9398
sunward_mru,power_mw,198.665
sunward_mru,rate_at_round_trip,99.0249
sunward_mru,setup_slack_ns,0.030658
sunward_mru,synth_cells,54293
sunward_mru,timed_endpoints,64060
sunward_mru,wire_length_um,995306
sunward_mru-d256,bench_ack_to_retire_cycles,7
sunward_mru-d256,bench_ingress_to_flit_cycles,8
sunward_mru-d256,bench_line_rate_pct,100
sunward_mru-d256,bench_path_down_to_last_flit_cycles,7
sunward_mru-d256,bench_peak_rate_pct,100
sunward_mru-d256,bench_tracker_depth,256
sunward_mru-d256,cell_area_um2,11918.1
sunward_mru-d256,core_area_um2,60063
sunward_mru-d256,die_area_um2,61141.7
sunward_mru-d256,excepted_endpoints,998
sunward_mru-d256,exceptions,8
sunward_mru-d256,hold_slack_ns,0.013637
sunward_mru-d256,max_delays_ns,0.9398
sunward_mru-d256,period_ns,0.9398
sunward_mru-d256,power_mw,207.581
sunward_mru-d256,rate_at_round_trip,100
sunward_mru-d256,setup_slack_ns,0.004684
sunward_mru-d256,synth_cells,59642
sunward_mru-d256,timed_endpoints,69484
sunward_mru-d256,wire_length_um,986649
sunward_mru-eco,bench_ack_to_retire_cycles,7
sunward_mru-eco,bench_ingress_to_flit_cycles,8
sunward_mru-eco,bench_line_rate_pct,77.75
sunward_mru-eco,bench_path_down_to_last_flit_cycles,7
sunward_mru-eco,bench_peak_rate_pct,100
sunward_mru-eco,bench_tracker_depth,201
sunward_mru-eco,cell_area_um2,10499
sunward_mru-eco,core_area_um2,60063
sunward_mru-eco,die_area_um2,61141.7
sunward_mru-eco,excepted_endpoints,998
sunward_mru-eco,exceptions,8
sunward_mru-eco,hold_slack_ns,0.008103
sunward_mru-eco,max_delays_ns,0.9398
sunward_mru-eco,period_ns,0.9398
sunward_mru-eco,power_mw,198.685
sunward_mru-eco,rate_at_round_trip,99.0249
sunward_mru-eco,setup_slack_ns,0.030924
sunward_mru-eco,synth_cells,54529
sunward_mru-eco,timed_endpoints,64060
sunward_mru-eco,wire_length_um,1.00869e+06
sunward_mru-eco12,bench_ack_to_retire_cycles,7
sunward_mru-eco12,bench_ingress_to_flit_cycles,8
sunward_mru-eco12,bench_line_rate_pct,77.75
sunward_mru-eco12,bench_path_down_to_last_flit_cycles,7
sunward_mru-eco12,bench_peak_rate_pct,100
sunward_mru-eco12,bench_tracker_depth,201
sunward_mru-eco12,cell_area_um2,10268.5
sunward_mru-eco12,core_area_um2,60063
sunward_mru-eco12,die_area_um2,61141.7
sunward_mru-eco12,excepted_endpoints,998
sunward_mru-eco12,exceptions,8
sunward_mru-eco12,hold_slack_ns,0.00783
sunward_mru-eco12,max_delays_ns,0.9398
sunward_mru-eco12,period_ns,0.9398
sunward_mru-eco12,power_mw,197.533
sunward_mru-eco12,rate_at_round_trip,99.0249
sunward_mru-eco12,setup_slack_ns,0.031059
sunward_mru-eco12,synth_cells,53152
sunward_mru-eco12,timed_endpoints,62704
sunward_mru-eco12,wire_length_um,1.00207e+06
