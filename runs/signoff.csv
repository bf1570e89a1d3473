name,figure,value
vfe,bench_keypoint_latency_cycles,15
vfe,bench_keypoint_queued_latency_cycles,16
vfe,bench_row_cycles,2048
vfe,cell_area_um2,8047.12
vfe,core_area_um2,45722.9
vfe,die_area_um2,47701.1
vfe,excepted_endpoints,4
vfe,exceptions,6
vfe,hold_slack_ns,0.005398
vfe,max_delays_ns,0.5
vfe,period_ns,0.909
vfe,power_mw,109.604
vfe,setup_slack_ns,0.014311
vfe,synth_cells,50594
vfe,timed_endpoints,33824
vfe,wire_length_um,346400
vfe_b,bench_keypoint_latency_cycles,15
vfe_b,bench_keypoint_queued_latency_cycles,16
vfe_b,bench_row_cycles,2048
vfe_b,cell_area_um2,8062.59
vfe_b,core_area_um2,45722.9
vfe_b,die_area_um2,47701.1
vfe_b,excepted_endpoints,4
vfe_b,exceptions,6
vfe_b,hold_slack_ns,0.008468
vfe_b,max_delays_ns,0.5
vfe_b,period_ns,0.909
vfe_b,power_mw,109.803
vfe_b,setup_slack_ns,0.008762
vfe_b,synth_cells,50068
vfe_b,timed_endpoints,33826
vfe_b,wire_length_um,345621
vfe_c,bench_keypoint_latency_cycles,15
vfe_c,bench_keypoint_queued_latency_cycles,16
vfe_c,bench_row_cycles,2048
vfe_c,cell_area_um2,8040.45
vfe_c,core_area_um2,38220.6
vfe_c,die_area_um2,40030.8
vfe_c,excepted_endpoints,4
vfe_c,exceptions,6
vfe_c,hold_slack_ns,0.005098
vfe_c,max_delays_ns,0.5
vfe_c,period_ns,0.909
vfe_c,power_mw,109.87
vfe_c,setup_slack_ns,0.016218
vfe_c,synth_cells,50068
vfe_c,timed_endpoints,33812
vfe_c,wire_length_um,331258
