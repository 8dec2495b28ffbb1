name,figure,value
sdp,bench_cycles,7985
sdp,bench_elements,4000
sdp,bench_lanes,4
sdp,cell_area_um2,6959
sdp,core_area_um2,17595.4
sdp,die_area_um2,18776.5
sdp,excepted_endpoints,4566
sdp,exceptions,9
sdp,hold_slack_ns,0.002447
sdp,max_delays_ns,41
sdp,period_ns,1
sdp,power_mw,49.0335
sdp,setup_slack_ns,0.040373
sdp,synth_cells,36551
sdp,throughput_per_peak,1.00188
sdp,timed_endpoints,50612
sdp,wire_length_um,252009
