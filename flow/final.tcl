source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
read_stage eco
set ::clock_tree_built 1
read_constraints

# hand-off: layout, netlist without fill and taps, parasitics
write_db $layout/final.odb
write_def $layout/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $layout/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout/final.spef

# timing on the extracted wires at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $layout/final.spef
}
read_sdc $::env(SDC)
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 3
  report_checks -path_delay min -corner $corner -format end -group_path_count 3
}

# the probe loop of each lane ends at its index sram's address pins
foreach sram [get_cells -hierarchical * -filter "ref_name == fakeram_256x64"] {
  set worst ""
  foreach pin [get_pins -of_objects $sram -filter "name =~ addr_in*"] {
    set slack [get_property $pin slack_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts [format "probe loop %s: setup slack %.1f ps" [get_full_name $sram] $worst]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_pin_slew 60
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_design_area
report_hold_buffers
report_vt_mix
