source [file join [file dirname [info script]] .. flow setup.tcl]
read_stage final
set ::clock_tree_built 1
set ::writing_views 1
read_constraints
set corner $::env(VIEW_CORNER)
read_spef -corner $corner $layout/final.spef

# as in the views, the block's OCV derates are removed and the clock port sees an ideal edge
unset_timing_derate
set property [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
set output [open $::env(ARRIVALS_OUT) w]
proc stop {text} {
  puts "Error: $text"
  exit 1
}
proc arrival {pin} {
  set value [get_property $pin $::property]
  if {![string is double -strict $value] || $value <= 0 || $value == Inf} {
    stop "no arrival at [get_full_name $pin]"
  }
  return $value
}
proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# port registers: the first register of each data input and the last of each output, on clk
set port_registers [dict create]
foreach path [find_timing_paths -from [get_ports {qry_* ld_* sc_tready}] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [get_ports {qry_tready ld_tready sc_tvalid sc_tdata*}] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}
set arrivals {}
dict for {register _} $port_registers {
  set pin [get_pins -of_objects [get_cells $register] -filter "is_clock == 1 && direction == input"]
  if {[llength $pin] == 1 && [get_name [get_property $pin clocks]] eq "clk"} {
    lappend arrivals [arrival $pin]
  }
}
if {[llength $arrivals] < 100} {
  stop "only [llength $arrivals] port registers on clk"
}
set arrivals [lsort -real $arrivals]
set line [format "ports %s %d %.1f %.1f %.1f" $corner [llength $arrivals] [lindex $arrivals 0] [mean $arrivals] \
  [lindex $arrivals end]]
puts $line
puts $output $line

# Each SRAM against its lane registers: those that drive its inputs and those that take its read data, the
# load's write registers left out, since they are clocked late on purpose.
set srams [get_cells -hierarchical * -filter "ref_name =~ fakeram*"]
if {[llength $srams] != 8} {
  stop "[llength $srams] SRAMs"
}
foreach sram $srams {
  set lane_clocks {}
  foreach pin [get_fanin -to [get_pins -of_objects $sram -filter "direction == input"] -startpoints_only] {
    if {[get_property $pin is_clock]} {
      lappend lane_clocks $pin
    }
  }
  foreach pin [get_fanout -from [get_pins -of_objects $sram -filter "direction == output"] -endpoints_only] {
    lappend lane_clocks {*}[get_pins -of_objects [get_property $pin instance] -filter "is_clock == 1"]
  }
  set lane_arrivals {}
  foreach pin [lsort -unique $lane_clocks] {
    set name [string map {\\ {}} [get_full_name [get_property $pin instance]]]
    if {[regexp {u_lane\.load_(index|address|active|value)\[?} $name] || [string match *u_macro $name]} {
      continue
    }
    lappend lane_arrivals [arrival $pin]
  }
  if {![llength $lane_arrivals]} {
    stop "no lane registers at [get_full_name $sram]"
  }
  set sram_clock [arrival [get_pins -of_objects $sram -filter "name == clk"]]
  set paths [find_timing_paths -from $sram -path_delay [dict get {slow max fast min} $corner] -group_path_count 1]
  set read_slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  set line [format "sram %s %s %s %.1f %.1f %+.1f %s" $corner [string map {\\ {}} [get_full_name $sram]] \
    [get_property $sram ref_name] $sram_clock [mean $lane_arrivals] [expr {$sram_clock - [mean $lane_arrivals]}] \
    [expr {$read_slack eq "none" ? $read_slack : [format %.1f $read_slack]}]]
  puts $line
  puts $output $line
}
close $output
