source [file join [file dirname [info script]] .. flow setup.tcl]
# the final layout's extraction, or the tree stage's database before repair on its own estimate
set stage [expr {[info exists ::env(CLOCK_ARRIVALS_STAGE)] ? $::env(CLOCK_ARRIVALS_STAGE) : "final"}]
read_stage $stage
set ::clock_tree_built 1
set ::writing_views 1
read_constraints
set corner $::env(VIEW_CORNER)
if {$stage eq "final"} {
  read_spef -corner $corner $layout/final.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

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

# insertion over one clock's port registers
proc clock_of {cell} {
  set pin [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"]
  if {[llength $pin] != 1} {
    return ""
  }
  set clocks [get_property $pin clocks]
  return [expr {[llength $clocks] == 1 ? [get_name [lindex $clocks 0]] : ""}]
}
proc insertion_row {row clock registers minimum} {
  set arrivals {}
  dict for {_ cell} $registers {
    if {[clock_of $cell] eq $clock} {
      lappend arrivals [arrival [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"]]
    }
  }
  if {[llength $arrivals] < $minimum} {
    stop "only [llength $arrivals] port registers on $clock"
  }
  set arrivals [lsort -real $arrivals]
  set line [format "%s %s %d %.1f %.1f %.1f" $row $::corner [llength $arrivals] [lindex $arrivals 0] \
    [mean $arrivals] [lindex $arrivals end]]
  puts $line
  puts $::output $line
}

# clk port registers: the first register of each data input and the last of each output
set port_registers [dict create]
foreach path [find_timing_paths -from [get_ports {qry_* ld_* sc_tready}] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  if {[llength $cell]} {
    dict set port_registers [get_full_name $cell] $cell
  }
}
foreach path [find_timing_paths -to [get_ports {qry_tready ld_tready sc_tvalid sc_tdata*}] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path startpoint]]
  if {[llength $cell]} {
    dict set port_registers [get_full_name $cell] $cell
  }
}
insertion_row ports clk $port_registers 100

# cfg_clk port registers
# The worst path to cfg_ack starts at cfg_rst_n, so one path an endpoint would hide the acknowledge
# register. The register port is traced through the netlist instead.
set config_registers [dict create]
foreach pin [get_fanout -from [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}] -endpoints_only -flat] {
  set cell [get_property $pin instance]
  if {[llength $cell]} {
    dict set config_registers [get_full_name $cell] $cell
  }
}
foreach pin [get_fanin -to [get_ports {cfg_ack cfg_rdata*}] -startpoints_only -flat] {
  if {[get_property $pin is_clock]} {
    set cell [get_property $pin instance]
    dict set config_registers [get_full_name $cell] $cell
  }
}

# chain 15's first flop, which shifts on cfg_clk
set scan_flops {}
foreach pin [get_fanout -from [get_ports {scan_in[15]}] -endpoints_only -flat] {
  lappend scan_flops [get_property $pin instance]
}
if {[llength $scan_flops] != 1 || ![llength [lindex $scan_flops 0]]} {
  stop "scan_in\[15\] reaches [llength $scan_flops] endpoints, not one flop"
}
set scan_flop [lindex $scan_flops 0]
if {[clock_of $scan_flop] ne "cfg_clk"} {
  stop "chain 15's first flop [get_full_name $scan_flop] is not on cfg_clk"
}
puts "chain 15's first flop: [get_full_name $scan_flop]"
dict set config_registers [get_full_name $scan_flop] $scan_flop

# at least one register a port bit
set config_bits [llength [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}]]
insertion_row cfg_ports cfg_clk $config_registers $config_bits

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
