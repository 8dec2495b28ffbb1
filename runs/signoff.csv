name,figure,value
sdp,bench_cycles,7979
sdp,bench_elements,4000
sdp,bench_lanes,4
sdp,cell_area_um2,8784.16
sdp,core_area_um2,20477.3
sdp,die_area_um2,21749.9
sdp,excepted_endpoints,4730
sdp,exceptions,9
sdp,hold_slack_ns,0.005355
sdp,max_delays_ns,41
sdp,period_ns,1
sdp,power_mw,50.7039
sdp,setup_slack_ns,0.035965
sdp,synth_cells,43932
sdp,throughput_per_peak,1.00263
sdp,timed_endpoints,60376
sdp,wire_length_um,291515
