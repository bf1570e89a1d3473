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
