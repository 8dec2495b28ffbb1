set platform $::env(PLATFORM_DIR)
set netlist $::env(NETLIST)
set output $::env(OUTPUT)

# slow corner: the threshold flavours that the netlist uses, then the srams
set netlist_file [open $netlist]
set text [read $netlist_file]
close $netlist_file
set flavours [lsort -unique [lmap match [regexp -all -inline {_ASAP7_75t_(?:SL|L|R)\M} $text] {
  string map {_ASAP7_75t_ {}} $match
}]]
if {![llength $flavours]} {
  error "no standard cells in $netlist"
}
set vt_names {L LVT R RVT SL SLVT}
foreach flavour $flavours {
  set vt [dict get $vt_names $flavour]
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach master {fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$master.lib
}

read_verilog $netlist
link_design sdp_top
read_spef $::env(SPEF)

# a stale or foreign parasitics file leaves most drivers unannotated
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  error "no parasitic annotation report"
}
set nets [llength [get_nets *]]
if {$unannotated > 0.01 * $nets} {
  puts "PROBE LOOP FAIL: $unannotated of $nets drivers have no parasitics from $::env(SPEF)"
  exit 1
}

# the tree is built, so the constraints propagate the clocks and take the port budgets from it
set ::clock_tree_built 1
read_sdc $::env(SDC)

# A lane's probe loop starts at its registers (read data, keys, search state) and ends at its index sram's
# address pins. Its read-data registers are those that the sram's read data reaches.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set lines {}
set paths {}
set failures 0
set srams [get_cells -hierarchical * -filter "ref_name == fakeram_256x64"]
if {![llength $srams]} {
  error "no index sram in $netlist"
}
set registers [all_registers -cells]
foreach sram $srams {
  set name [plain [get_full_name $sram]]
  if {![regexp {^g_lane\[([0-9]+)\]\.u_lane\.} $name -> lane]} {
    error "index sram $name is not in a lane"
  }
  set prefix "g_lane\[$lane\].u_lane."
  set lane_registers [lmap cell $registers {
    expr {[string first $prefix [plain [get_full_name $cell]]] == 0 ? $cell : [continue]}
  }]
  set address [get_pins -of_objects $sram -filter "name =~ addr_in*"]
  set read_data [get_pins -of_objects $sram -filter "name =~ rd_out*"]
  set read_registers [lsort -unique [lmap pin [get_fanout -from $read_data -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    expr {[string first $prefix [plain [get_full_name $cell]]] == 0 ? [get_full_name $cell] : [continue]}
  }]]

  set worst ""
  set start ""
  if {[llength $lane_registers] && [llength $address]} {
    foreach path [find_timing_paths -from $lane_registers -to $address -path_delay max \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set start [plain [get_full_name [get_cells -of_objects [get_property $path startpoint]]]]
      }
    }
  }
  set loop ""
  if {[llength $read_registers]} {
    foreach path [find_timing_paths -from [get_cells $read_registers] -to $address -path_delay max \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$loop eq "" || $slack < $loop} {
        set loop $slack
      }
    }
  }

  if {$worst eq "" || $loop eq ""} {
    incr failures
    lappend lines [format "lane %s: missing (%d lane registers, %d read-data registers, %d address pins, no path)" \
      $lane [llength $lane_registers] [llength $read_registers] [llength $address]]
    continue
  }
  if {$worst < 0} {
    incr failures
  }
  with_output_to_variable text [list report_checks -from $lane_registers -to $address -path_delay max -digits 1]
  lappend paths "lane $lane" $text
  lappend lines [format "lane %s: setup slack %.1f ps from %s; from the %d read-data registers %.1f ps" \
    $lane $worst $start [llength $read_registers] $loop]
}

set clock_period [format %.0f [get_property [get_clocks clk] period]]
set report [open $output w]
puts $report "probe loop, post-route setup at the slow corner, clk period $clock_period ps, $::env(SDC)"
puts $report "parasitics: $unannotated of $nets nets' drivers unannotated"
foreach line [lsort $lines] {
  puts $report $line
  puts $line
}
foreach {lane text} $paths {
  puts $report "\nworst path of $lane\n$text"
}
close $report
if {$failures || [llength $lines] != [llength $srams]} {
  puts "PROBE LOOP FAIL: $failures of [llength $srams] lanes negative or missing"
  exit 1
}
puts "PROBE LOOP PASS: [llength $srams] lanes"
