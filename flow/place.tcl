source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
read_stage floorplan
read_constraints
hold_probe_loops
set_layers

# a first placement orders the scan chains and finds the units
global_placement -timing_driven -routability_driven -density 0.65

# Each lane's query FIFO has few nets, and the placer otherwise parks it wherever room is left, in one
# layout across the die from both the dispatcher that writes it and the accumulator that reads it. It is
# held in a region two thirds of the way from the dispatcher to its lane's accumulator, at release 1.3's
# places scaled to the frozen outline; the stage stops if two regions overlap.
set block [ord::get_db_block]
source [file join [file dirname [info script]] query_regions.tcl]
set core [$block getCoreArea]
set query_fifo_regions [scaled_query_regions $query_fifo_corners_1_3 $query_fifo_core_1_3 \
  [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]]
lassign [stop_on_overlap $query_fifo_regions] gap near far
puts [format "query fifo regions: none overlap, lanes %s and %s closest at %.3f um" $near $far $gap]
set query_fifo {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\[([0-9]+)\]\.u_lane\.(query_(count|read_pointer|write_pointer)|g_query\[[0-9]+\]\.)} \
        [string map {\\ {}} [$inst getName]] -> lane]} {
    dict lappend query_fifo $lane $inst
  }
}
dict for {lane box} $query_fifo_regions {
  lassign $box x_min y_min x_max y_max
  set region [odb::dbRegion_create $block "lane${lane}_query_fifo"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x_min] [dbu $y_min] [dbu $x_max] [dbu $y_max]
  set group [odb::dbGroup_create $region "lane${lane}_query_fifo"]
  foreach inst [dict get $query_fifo $lane] {
    $group addInst $inst
  }
  puts [format "lane %s query fifo: %d cells in %.3f to %.3f, %.3f to %.3f um" $lane \
    [llength [dict get $query_fifo $lane]] $x_min $x_max $y_min $y_max]
}
global_placement -incremental -timing_driven -routability_driven -density 0.65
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
