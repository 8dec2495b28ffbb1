source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
read_stage route
set ::clock_tree_built 1
read_constraints
hold_probe_loops
set_layers
set block [ord::get_db_block]

# hold on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout/eco_before.spef
}

# Port budgets count from the register at the mean clock arrival, which is chosen when the constraints are
# read. Chosen on the extracted wires it sat 7.6 ps earlier at FF than on the estimates, as in sign-off.
read_sdc $::env(SDC)
hold_probe_loops
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SLVT only where a path needs it. Synthesis and the repairs pick SLVT freely, and it leaks several times more
# than LVT. A cell whose output keeps more than 40 ps of setup slack at SS becomes its LVT twin, which has the
# same footprint and pins, so no wire moves. Where a path then falls below the floor (or below its slack before,
# if less), its swapped cells go back to SLVT.
proc worst_setup_path {} {
  return [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
}
set slvt_keep 40.0
# The floor keeps the sign-off target of +33.2 ps at SS at 1.1 GHz. Sign-off has read the worst setup 4.7 to
# 13.0 ps above the flow's extraction (layouts route-41 and route-43 to route-49), so the floor is the target
# less the smallest of those, with 3.5 ps to spare.
set slvt_floor [expr {min(32.0, [get_property [worst_setup_path] slack])}]
set slvt_swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master]} {
    continue
  }
  set twin [[ord::get_db] findMaster [string range $master 0 end-2]L]
  if {$twin eq "NULL"} {
    continue
  }
  set slack ""
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set pin_slack [get_property [sta::find_pin [$inst getName]/[[$term getMTerm] getName]] slack_max]
      if {$slack eq "" || $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
  }
  if {$slack ne "" && $slack > $slvt_keep} {
    $inst swapMaster $twin
    dict set slvt_swapped [$inst getName] $master
  }
}
proc restore_slvt {floor} {
  set restored 0
  while 1 {
    set back 0
    foreach path [find_timing_paths -path_delay max -slack_max $floor -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
        if {[dict exists $::slvt_swapped $name]} {
          [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster [dict get $::slvt_swapped $name]]
          dict unset ::slvt_swapped $name
          incr back
        }
      }
    }
    if {!$back} {
      return $restored
    }
    incr restored $back
  }
}
set slvt_restored [restore_slvt $slvt_floor]
puts "eco: [expr {[dict size $slvt_swapped] + $slvt_restored}] SLVT cells above $slvt_keep ps of slack to LVT,\
  $slvt_restored of them back to SLVT"
report_vt_mix
report_worst_slack -max -digits 1

# The routed layout's hold is repaired to 7 ps above the limit: the sign-off target of +3.1 ps at FF and the
# 3.5 ps by which sign-off's extraction has read hold below the flow's at an endpoint (specification, section
# Hold repair). The 7 ps go on the hold uncertainty for this repair alone, and the margin just under zero
# keeps out the router's own padding, as in earlier stages.
set locations {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set locations [$inst getName] [list [$box xMin] [$box yMin] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# Slew on the extracted wires, which sign-off found 1 ps over the limit on five pins after the route stage.
# The mode holds the test inputs constant, and the timer then gives their trees no slew, so the case analysis
# is lifted for this repair: the tree stage's setup repair had left an INVx1 driving nine inverters of the
# scan enable's tree, 355 ps at SS against 320 ps at sign-off (layout route-33).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# A top level may clock the registers that drive these inputs as early as the block's earliest register,
# which is how make views-check reads the views. On the clock structure the earliest port register of clk sits
# 8.5 ps ahead of the mean at SS and 5.9 ps at FF (layout route-45), so the core inputs, sc_tready among them,
# take that spread plus the 5 ps that the clock-arrival check lets a later layout drift, rounded up to 14 ps,
# in this repair alone. The inputs on cfg_clk, the register port and scan_in[15], take that clock's spread at
# its port registers (0.5 ps at FF, mean to earliest, on layout route-28) plus the 5 ps, rounded up to 6 ps.
set_clock_uncertainty -hold 15 [all_clocks]
set core_data_inputs [get_ports {qry_tvalid qry_tdata* qry_tlast ld_tvalid ld_tdata* ld_tlast}]
set core_chain_inputs [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {format {scan_in[%d]} $chain}]]
set_input_delay {*}[at_mean_arrival clk] -min -14 [concat $core_data_inputs $core_chain_inputs [get_ports sc_tready]]
set_input_delay {*}[at_mean_arrival cfg_clk] -min -6 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* scan_in[15]}]
repair_hold -0.1
read_sdc $::env(SDC)
hold_probe_loops
detailed_placement
check_placement -verbose

# wires of every net on a new, moved or resized cell are routed again
set touched {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set now [list [$box xMin] [$box yMin] [[$inst getMaster] getName]]
  if {[dict exists $locations [$inst getName]] && [dict get $locations [$inst getName]] eq $now} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $layout/eco_congestion.rpt
detailed_route -output_drc $layout/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
write_stage eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout/eco.spef
}

# hold cells and rerouted wires take setup slack too: paths that fell below the floor get their SLVT cells back,
# which changes no wire
set slvt_late [restore_slvt $slvt_floor]
puts "eco: $slvt_late more cells back to SLVT on the extracted ECO"
if {$slvt_late} {
  write_stage eco
}
report_vt_mix
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
