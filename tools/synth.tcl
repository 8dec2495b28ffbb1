set lanes $::env(LANES)
set out $::env(SYNTH_DIR)
set mode_sdc $::env(SYNTH_SDC)

set_thread_count $::env(SYNTH_THREADS)

# Slow corner, LVT first so that it sets the units, then RVT and SLVT, and the SRAMs last.
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}

# barred cells and their reasons, from the list that the layout reads too
source $::env(CELL_LIST)
set_dont_use [barred synthesis]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers keep their names and count one to one with the RTL's, and none stores its complement, so that
# the equivalence and RTL checks pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Unit counts come from a run that keeps the named modules apart; the netlist of the flow is flat.
if {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) ne ""} {
  set_keep_hierarchy $::env(SYNTH_UNITS)
}

read_rtl -top sdp_top -parameter LANES=$lanes [glob rtl/*.sv]
read_sdc -read_dir /opt/signoff $mode_sdc

synthesize -stages $out/stages

write_netlist $out/sdp.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -format end > $out/endpoints.rpt
report_checks -path_count 5 > $out/paths.rpt
report_check_types > $out/electrical.rpt
write_register_record $out/registers.tsv

# threshold mix
set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set total 0
dict for {vt count} $counts {
  incr total $count
}
set report [open $out/vt.rpt w]
dict for {vt count} $counts {
  puts $report [format "%-6s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $report
