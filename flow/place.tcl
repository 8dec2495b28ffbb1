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
# held in a region two thirds of the way from the dispatcher to its lane's accumulator.
set block [ord::get_db_block]
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
set dispatcher {}
set query_fifo {}
set accumulator {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[string match u_dispatch.* $name]} {
    lappend dispatcher $inst
  } elseif {[regexp {^g_lane\[([0-9]+)\]\.u_lane\.query_(entry|count|read_pointer|write_pointer)} $name -> lane]} {
    dict lappend query_fifo $lane $inst
  } elseif {[regexp {^g_lane\[([0-9]+)\]\.u_lane\.(finished|match_count|adding)\[} $name -> lane]} {
    dict lappend accumulator $lane $inst
  }
}
lassign [centroid $dispatcher] dispatcher_x dispatcher_y
set core [$block getCoreArea]
set sram_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
  }
}
set fifo_density 0.5
dict for {lane members} $query_fifo {
  lassign [centroid [dict get $accumulator $lane]] lane_x lane_y
  set x [expr {$dispatcher_x + 2.0 * ($lane_x - $dispatcher_x) / 3.0}]
  set y [expr {$dispatcher_y + 2.0 * ($lane_y - $dispatcher_y) / 3.0}]
  set area 0.0
  foreach inst $members {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  set side [expr {round(sqrt($area / $fifo_density))}]
  set x_min [expr {max([$core xMin], min(round($x - $side / 2.0), [$core xMax] - $side))}]
  set y_min [expr {max([$core yMin], min(round($y - $side / 2.0), $sram_bottom - [dbu 2.0] - $side))}]
  set region [odb::dbRegion_create $block "lane${lane}_query_fifo"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_min $y_min [expr {$x_min + $side}] [expr {$y_min + $side}]
  set group [odb::dbGroup_create $region "lane${lane}_query_fifo"]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "lane %s query fifo: %d cells in %.1f um square at %.1f %.1f; dispatcher at %.1f %.1f, accumulator at %.1f %.1f" \
    $lane [llength $members] [microns $side] [microns $x_min] [microns $y_min] [microns $dispatcher_x] \
    [microns $dispatcher_y] [microns $lane_x] [microns $lane_y]]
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
