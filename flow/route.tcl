source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
read_stage cts
set ::clock_tree_built 1
read_constraints
hold_probe_loops
set_layers

# Pin access on M2 crowds it most, so it gives up more of its capacity than the layers above.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25
global_route -verbose -congestion_report_file $layout/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup and hold again on the routed estimate, hold to just under zero as after the tree
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
# Setup is repaired to 20 ps on the global routes. Aimed at the stock 1% of the period, the gated block in its
# own outline signed off at +17.4 ps at 1.1 GHz (layout route-32), where its deeper clock tree costs about
# 4 ps more of the OCV derates on the launching and capturing clock paths.
repair_timing -setup -setup_margin 20
repair_hold -0.1
detailed_placement
global_route -end_incremental -congestion_report_file $layout/route_congestion_repair.rpt
check_placement -verbose
global_connect

# The kit's technology file has no antenna rules, so this finds nothing; it stays to show it.
estimate_parasitics -global_routing
puts "antenna violations after global route: [check_antennas]"

detailed_route -output_drc $layout/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "antenna violations after detailed route: [check_antennas]"

# filler in every gap, taps kept
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
write_stage route

# timing on the extracted wires, after the stage is written since extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout/route.spef
}
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency
report_design_area
report_vt_mix
