source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
read_stage floorplan
read_constraints
hold_probe_loops
set_layers

# a first placement orders the scan chains
global_placement -timing_driven -routability_driven -density 0.65
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect
global_placement -incremental -timing_driven -routability_driven -density 0.65

# a buffer at every switching port, so that no port meets logic directly
buffer_ports -inputs -outputs

# electrical repair, scan enable included, then setup at the slow corner
estimate_parasitics -placement
repair_design -case_ports -slew_margin 20 -cap_margin 20
detailed_placement
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect

# stop on an unconstrained endpoint; macros and supplies are checked by check_placement and report_drop
with_output_to_variable constraint_gaps {check_setup -unconstrained_endpoints -no_clock -verbose}
if {[regexp {unconstrained endpoints|unclocked} $constraint_gaps]} {
  puts $constraint_gaps
  error "the constraints leave endpoints untimed"
}

# reports
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_design_area
report_channels
report_vt_mix
report_scan_enable
report_drop
write_stage place

# routability
global_route -verbose -congestion_report_file $layout/place_congestion.rpt -allow_congestion
