name,figure,value
sdp,bench_cycles,7985
sdp,bench_elements,4000
sdp,bench_lanes,4
sdp,cell_area_um2,6640.81
sdp,cell_power_mw,8.68106
sdp,core_area_um2,17060.8
sdp,die_area_um2,18223.9
sdp,excepted_endpoints,5852
sdp,exceptions,10
sdp,hold_slack_ns,0.005026
sdp,max_delays_ns,52.1
sdp,period_ns,1
sdp,power_mw,31.9487
sdp,setup_slack_ns,0.131756
sdp,synth_cells,33917
sdp,throughput_per_peak,1.00188
sdp,timed_endpoints,50030
sdp,wire_length_um,252197
sdp_1g1,bench_cycles,7985
sdp_1g1,bench_elements,4000
sdp_1g1,bench_lanes,4
sdp_1g1,cell_area_um2,6640.81
sdp_1g1,cell_power_mw,9.49065
sdp_1g1,core_area_um2,17060.8
sdp_1g1,die_area_um2,18223.9
sdp_1g1,excepted_endpoints,5852
sdp_1g1,exceptions,10
sdp_1g1,hold_slack_ns,0.005026
sdp_1g1,max_delays_ns,51.7815
sdp_1g1,period_ns,0.909
sdp_1g1,power_mw,33.716
sdp_1g1,setup_slack_ns,0.040756
sdp_1g1,synth_cells,33917
sdp_1g1,throughput_per_peak,1.00188
sdp_1g1,timed_endpoints,50030
sdp_1g1,wire_length_um,252197
sdp_1g1_eco,bench_cycles,7985
sdp_1g1_eco,bench_elements,4000
sdp_1g1_eco,bench_lanes,4
sdp_1g1_eco,cell_area_um2,6640.81
sdp_1g1_eco,cell_power_mw,9.49074
sdp_1g1_eco,core_area_um2,17060.8
sdp_1g1_eco,die_area_um2,18223.9
sdp_1g1_eco,excepted_endpoints,5856
sdp_1g1_eco,exceptions,10
sdp_1g1_eco,hold_slack_ns,0.005026
sdp_1g1_eco,max_delays_ns,51.7815
sdp_1g1_eco,period_ns,0.909
sdp_1g1_eco,power_mw,33.7161
sdp_1g1_eco,setup_slack_ns,0.040756
sdp_1g1_eco,synth_cells,33917
sdp_1g1_eco,throughput_per_peak,1.00188
sdp_1g1_eco,timed_endpoints,50032
sdp_1g1_eco,wire_length_um,252202
