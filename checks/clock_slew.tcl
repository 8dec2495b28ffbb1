set platform $::env(PLATFORM_DIR)
set netlist $::env(NETLIST)
set output $::env(OUTPUT)
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS TT FF}} {
  error "corner $corner is not SS, TT or FF"
}
if {$mode ni {func shift}} {
  error "mode $mode is not func or shift"
}

# the specification's clock-pin limit, and the tree stage's aim at the slow corner
set limit 60.0
set aim 50.0

# one corner: the threshold flavours that the netlist uses, then the srams, whose one view serves every corner
set netlist_file [open $netlist]
set text [read $netlist_file]
close $netlist_file
set flavours [lsort -unique [lmap match [regexp -all -inline {_ASAP7_75t_(?:SL|L|R)\M} $text] {
  string map {_ASAP7_75t_ {}} $match
}]]
unset text
if {![llength $flavours]} {
  error "no standard cells in $netlist"
}
set vt_names {L LVT R RVT SL SLVT}
foreach flavour $flavours {
  set vt [dict get $vt_names $flavour]
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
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
  puts "CLOCK SLEW $corner $mode FAIL: $unannotated of $nets drivers have no parasitics from $::env(SPEF)"
  exit 1
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

# Shift holds scan_en at 1, and the timer then takes no clock edge past a gate. The case analysis is lifted,
# because cells and loads are those of func and the gated branches must be read too.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# clock network, traced through the netlist from each clock port
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[catch {get_ports [get_full_name $source]} port] || ![llength $port]} {
      error "clock [get_name $clock] has a source [get_full_name $source] that is not a port"
    }
    lappend clock_ports $port
  }
}
if {![llength $clock_ports]} {
  error "no clock in $::env(SDC)"
}

set pin_class [dict create]
set pin_clock [dict create]
set pin_objects {}
set kinds [dict create]
set visited [dict create]

proc add_pin {pin class clock} {
  global pin_class pin_clock pin_objects
  set name [plain [get_full_name $pin]]
  if {[dict exists $pin_class $name]} {
    return 0
  }
  dict set pin_class $name $class
  dict set pin_clock $name $clock
  lappend pin_objects $pin
  return 1
}

# kind of a master: buffer (inverters and delay cells too), gate, sram or sink
proc master_kind {cell} {
  global kinds
  set master [get_property $cell ref_name]
  if {![dict exists $kinds $master]} {
    set library_cell [get_lib_cells -of_objects $cell]
    if {![llength $library_cell]} {
      error "$master has no Liberty view"
    }
    if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
      dict set kinds $master buffer
    } elseif {[string match ICG* $master]} {
      dict set kinds $master gate
    } elseif {[get_property $library_cell is_memory]} {
      dict set kinds $master sram
    } else {
      dict set kinds $master sink
    }
  }
  return [dict get $kinds $master]
}

foreach port $clock_ports {
  set clock [get_full_name $port]
  add_pin $port port $clock
  set net [get_nets $clock]
  if {![llength $net] || $clock ni [lmap item [get_ports -of_objects $net] {get_full_name $item}]} {
    error "clock port $clock has no net of its own name"
  }
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net_name [get_full_name $net]
    if {[dict exists $visited $net_name]} {
      continue
    }
    dict set visited $net_name $clock

    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set kind [master_kind $cell]
      if {$kind eq "gate" && [get_property $load lib_pin_name] ne "CLK"} {
        set kind sink
      }
      switch $kind {
        buffer - gate {
          add_pin $load $kind $clock
          if {$kind eq "buffer"} {
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
          } else {
            set outputs [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
          }
          if {[llength $outputs] != 1} {
            error "$kind [get_full_name $cell] has [llength $outputs] clock outputs"
          }
          if {[add_pin [lindex $outputs 0] $kind $clock]} {
            set next [get_nets -of_objects [lindex $outputs 0]]
            if {[llength $next]} {
              lappend queue $next
            }
          }
        }
        sram {
          add_pin $load sram $clock
        }
        default {
          if {[get_property $load is_register_clock]} {
            add_pin $load register $clock
          } else {
            add_pin $load other $clock
          }
        }
      }
    }
    foreach load [get_ports -of_objects $net] {
      if {[get_property $load direction] ne "input"} {
        add_pin $load port $clock
      }
    }
  }
}

# clock pins that no clock port reaches
set unreached {}
foreach pin [get_pins -hierarchical * -filter "is_clock == 1 && direction == input"] {
  if {![dict exists $pin_class [plain [get_full_name $pin]]]} {
    lappend unreached [plain [get_full_name $pin]]
  }
}
foreach class {port buffer gate register sram other} {
  set count($class) 0
  set worst($class) ""
  set worst_pin($class) ""
}

# worst slew over rise and fall at every pin of the network
set rows {}
set over 0
set missing 0
set worst_slew ""
set worst_at ""
foreach pin $pin_objects {
  set name [plain [get_full_name $pin]]
  set class [dict get $pin_class $name]
  incr count($class)
  set slew ""
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if {[string is double -strict $value] && $value > 0.0 && $value < 1e6} {
      if {$slew eq "" || $value > $slew} {
        set slew $value
      }
    }
  }
  if {$slew eq ""} {
    incr missing
    lappend rows [list $name $class [dict get $pin_clock $name] -1.0 "no slew"]
    continue
  }
  if {$worst($class) eq "" || $slew > $worst($class)} {
    set worst($class) $slew
    set worst_pin($class) $name
  }
  if {$worst_slew eq "" || $slew > $worst_slew} {
    set worst_slew $slew
    set worst_at $name
  }
  if {$slew > $limit} {
    incr over
    lappend rows [list $name $class [dict get $pin_clock $name] $slew over]
  } elseif {$slew > $aim} {
    lappend rows [list $name $class [dict get $pin_clock $name] $slew aim]
  }
}
set sinks [expr {$count(register) + $count(sram) + $count(other)}]

proc figure {class label} {
  upvar worst worst worst_pin worst_pin
  if {$worst($class) eq ""} {
    return "no $label"
  }
  set where $worst_pin($class)
  if {$class in {gate buffer}} {
    set split [string last / $where]
    set where "[string range $where 0 $split-1] ([string range $where $split+1 end])"
  }
  return [format "worst %s %s %.1f ps" $label $where $worst($class)]
}

set summary [format "worst %.1f ps at %s; %s; %s; %s; %s" [expr {$worst_slew eq "" ? 0.0 : $worst_slew}] \
  [expr {$worst_at eq "" ? "none" : $worst_at}] \
  [figure gate gate] [figure buffer buffer] [figure sram "SRAM pin"] [figure register "register pin"]]
set classes [join [lmap class {port buffer gate register sram other} {
  format "%d %s" $count($class) [expr {$class eq "sram" ? "SRAM" : $class}]
}] ", "]

set report [open $output w]
puts $report [format "clock network slew at %s, mode %s, %s, limit %.0f ps, aim %.0f ps" \
  $corner $mode $::env(SDC) $limit $aim]
puts $report "parasitics: $unannotated of $nets nets' drivers unannotated"
puts $report "clock ports: [join [lmap port $clock_ports {get_full_name $port}] {, }]"
if {$mode eq "shift"} {
  puts $report "case analysis on scan_en and test_mode lifted"
}
puts $report ""
puts $report [format "%-10s %6s %9s  %s" class pins "worst ps" "at"]
foreach class {port buffer gate register sram other} {
  puts $report [format "%-10s %6d %9s  %s" $class $count($class) \
    [expr {$worst($class) eq "" ? "-" : [format %.1f $worst($class)]}] $worst_pin($class)]
}
puts $report ""
puts $report "pins over the aim, over the limit or without slew"
puts $report [format "%-64s %-9s %-8s %8s  %s" pin class clock "slew ps" status]
# pins without slew first, then by slew
set rows [concat [lsearch -all -inline -exact -index 4 $rows "no slew"] \
  [lsort -real -decreasing -index 3 [lsearch -all -inline -not -exact -index 4 $rows "no slew"]]]
foreach row $rows {
  lassign $row name class clock slew status
  puts $report [format "%-64s %-9s %-8s %8s  %s" $name $class $clock \
    [expr {$slew < 0 ? "-" : [format %.1f $slew]}] $status]
}
if {[llength $unreached]} {
  puts $report ""
  puts $report "clock pins that no clock port reaches"
  foreach name [lsort $unreached] {
    puts $report $name
  }
}
close $report

puts "pins: $classes"
foreach row [lrange [lsearch -all -inline -not -exact -index 4 $rows aim] 0 19] {
  lassign $row name class clock slew status
  puts [format "%s: %s %s %s" $status $name $class [expr {$slew < 0 ? "-" : [format "%.1f ps" $slew]}]]
}

if {$sinks == 0} {
  puts "CLOCK SLEW $corner $mode FAIL: the trace from [llength $clock_ports] clock ports reached no clock pin"
  exit 1
}
if {$over || $missing || [llength $unreached]} {
  puts [format "CLOCK SLEW %s %s FAIL: %d pins over %.0f ps, %d without slew, %d clock pins unreached; %s; pins: %s" \
    $corner $mode $over $limit $missing [llength $unreached] $summary $classes]
  exit 1
}
puts [format "CLOCK SLEW %s %s PASS: %d pins, %s; pins: %s" $corner $mode [llength $pin_objects] $summary $classes]
