set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS)
set corner $::env(CORNER)

set check_name "VIEWS ARRIVAL $corner"
source [file join [file dirname [info script]] views_report.tcl]

# the kit's cells at this corner in every threshold flavour, and the srams
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
  }
}
foreach master {fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$master.lib
}

# netlist, constraints of mode func and parasitics
quietly netlist [list read_verilog $views/sdp_top.v]
if {[capture {link_design sdp_top} link_report]} {
  stop link $link_report
}
quietly sdc [list read_sdc $views/sdp_top_func.sdc]
quietly spef [list read_spef $views/sdp_top.spef]

# The block's OCV derates are removed and the clock ports see an ideal edge, as in the Liberty models'
# insertion tables at zero slew, so the arrivals compare with the models' own.
unset_timing_derate

# registers on port paths: the first register of each data input and the last of each output
set port_registers [dict create]
set data_inputs [get_ports -quiet {qry_* ld_* sc_tready cfg_req cfg_write cfg_addr* cfg_wdata* scan_in*}]
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}

# rising arrival at the register clock pins of each clock, SRAM clock pins apart
set registers [dict create clk {} cfg_clk {}]
set memories [dict create]
set unclocked {}
foreach pin [get_pins -hierarchical * -filter "is_clock == 1 && direction == input && is_register_clock == 1"] {
  set memory [get_property [get_property [get_cells -of_objects $pin] liberty_cell] is_memory]
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  foreach clock $clocks {
    set entry [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin] \
      [dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]]
    if {$memory} {
      dict lappend memories [get_name $clock] $entry
    } else {
      dict lappend registers [get_name $clock] $entry
    }
  }
}
result clocked [expr {![llength $unclocked]}] "[llength $unclocked] register clock pins without a clock"
foreach pin [lrange $unclocked 0 4] {
  puts "     unclocked: $pin"
}

# The clock must be propagated and every arrival finite and above zero, or the top's registers would sit at an
# ideal clock.
proc measured {value} {
  expr {[string is double -strict $value] && $value > 0 && $value < Inf}
}
set rows {}
dict for {clock entries} $registers {
  set propagated [expr {[llength [get_clocks -quiet $clock]] && [get_property [get_clocks $clock] is_propagated]}]
  set bad {}
  foreach entry $entries {
    lassign $entry early late pin
    if {![measured $early] || ![measured $late]} {
      lappend bad $pin
    }
  }
  if {![llength $entries] || !$propagated || [llength $bad]} {
    result $clock 0 "[llength $entries] register clock pins, [llength $bad] without a finite arrival above zero,\
      clock [expr {$propagated ? "propagated" : "not propagated"}]"
    foreach pin [lrange $bad 0 4] {
      puts "     no arrival: $pin"
    }
    continue
  }
  set earliest [lindex [lsort -real -index 0 $entries] 0]
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / [llength $entries]}]
  set port_entries [lmap entry $entries { expr {[lindex $entry 3] ? $entry : [continue]} }]
  if {![llength $port_entries]} {
    result $clock 0 "no register on a port path of $clock"
    continue
  }
  set latest [lindex [lsort -real -decreasing -index 1 $port_entries] 0]
  set text [format "%d register clock pins, least %.1f ps at %s, mean %.1f ps, latest of %d on port paths %.1f ps\
    at %s" [llength $entries] [lindex $earliest 0] [lindex $earliest 2] $mean [llength $port_entries] \
    [lindex $latest 1] [lindex $latest 2]]
  if {[dict exists $memories $clock]} {
    append text [format ", SRAM clock pins from %.1f ps not counted" \
      [lindex [lsort -real -index 0 [dict get $memories $clock]] 0 0]]
  }
  result $clock 1 $text
  lappend rows [list $clock [llength $entries] [format %.2f [lindex $earliest 0]] [format %.2f $mean] \
    [format %.2f [lindex $latest 1]]]
}

# the table for the timing step, written only when every clock was measured
if {![llength $::failures]} {
  set table [open $::env(OUTPUT) w]
  puts $table [join {clock registers least mean latest_port} \t]
  foreach row $rows {
    puts $table [join $row \t]
  }
  close $table
}
finish
