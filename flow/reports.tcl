# utilization of each channel between a lane's srams
proc report_channels {} {
  set block [ord::get_db_block]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams [$inst getBBox]
    }
  }
  set srams [lsort -integer -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $srams]
  foreach {index value} $srams {
    set x0 [$index xMax]
    set x1 [$value xMin]
    set y0 [$index yMin]
    set y1 [$index yMax]
    set area 0
    set count 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst getMaster] ne "NULL" && ![[$inst getMaster] isBlock] && [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        set area [expr {$area + double([$box dx]) * [$box dy]}]
        incr count
      }
    }
    set rows 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        set rows [expr {$rows + double([$box dx]) * [$box dy]}]
      }
    }
    puts [format "channel %.1f to %.1f um: %d cells, %.1f%% of its rows" [microns $x0] [microns $x1] $count \
      [expr {$rows > 0 ? 100.0 * $area / $rows : 0}]]
  }
}

# threshold flavours by cell count, fill and taps left out
proc report_vt_mix {} {
  set counts {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
      continue
    }
    dict incr counts $flavour
    incr total
  }
  foreach flavour [lsort [dict keys $counts]] {
    puts [format "threshold %-2s %6d cells, %.1f%%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
  }
}

# static drop at the slow corner, the srams at the specification's power
proc report_drop {} {
  foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
      fakeram_256x64 {set_pdnsim_inst_power -inst [$inst getName] -power 1.8e-3}
      fakeram7_256x32 {set_pdnsim_inst_power -inst [$inst getName] -power 1.1e-3}
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
    analyze_power_grid -net $net -corner slow -source_type STRAPS
  }
}

# the scan enable tree: buffers and the largest fanout
proc report_scan_enable {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set buffers 0
  set widest 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        incr loads
        set inst [$pin getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          incr buffers
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts "scan enable tree: $buffers buffers, largest fanout $widest"
}

# slew at the clock pins of registers, clock gates and srams, at the slow corner
proc report_clock_pin_slew {limit} {
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin [get_pins -hierarchical * -filter "is_clock == 1 && direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
    }
  }
  puts [format "clock pin slew: worst %.1f ps at %s, %d pins over %.0f ps" $worst $worst_pin $over $limit]
}

# hold buffers by the class of what they delay: scan shift, sram inputs, inputs from ports, crossings
# between the clocks, and functional paths inside a clock
proc report_hold_buffers {} {
  set block [ord::get_db_block]
  set counts {}
  set sram_pins {}
  set total 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    incr total

    # source: back through other hold buffers
    set source [[$inst findITerm A] getNet]
    while {1} {
      set driver [$source getFirstOutput]
      if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} {
        break
      }
      set source [[[$driver getInst] findITerm A] getNet]
    }
    set from_port [llength [$source getBTerms]]
    set driver [$source getFirstOutput]
    if {$driver ne "NULL" && [regexp {^input[0-9]} [[$driver getInst] getName]]} {
      set from_port 1
    }

    # sinks: forward through any buffers
    set sinks {}
    set queue [list [[$inst findITerm Y] getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        if {[regexp {^(BUF|INV|HB)} [[[$pin getInst] getMaster] getName]]} {
          lappend queue [[[$pin getInst] findITerm Y] getNet]
        } else {
          lappend sinks $pin
        }
      }
    }
    # a buffer ahead of both an sram and a scan input counts with the sram
    set class functional
    foreach pin $sinks {
      set master [[[$pin getInst] getMaster] getName]
      if {[string match fakeram* $master]} {
        set class "sram input"
        regsub {\[.*} [[$pin getMTerm] getName] {} group
        dict incr sram_pins "$master $group"
      } elseif {$class eq "functional" && [string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI"} {
        set class "scan shift"
      }
    }
    if {$class eq "functional" && $from_port} {
      set class "port input"
    } elseif {$class eq "functional" && $driver ne "NULL"} {
      set launch [get_pins -quiet -of_objects [get_cells [[$driver getInst] getName]] -filter "is_clock == 1"]
      foreach pin $sinks {
        set capture [get_pins -quiet -of_objects [get_cells [[$pin getInst] getName]] -filter "is_clock == 1"]
        if {[llength $launch] && [llength $capture] &&
            [get_full_name [get_property [lindex $launch 0] clocks]] ne [get_full_name [get_property [lindex $capture 0] clocks]]} {
          set class crossing
          break
        }
      }
    }
    dict incr counts $class
  }
  foreach class [lsort [dict keys $counts]] {
    puts [format "hold buffers, %-11s %5d" $class [dict get $counts $class]]
  }
  puts [format "hold buffers, %-11s %5d" total $total]
  foreach key [lsort [dict keys $sram_pins]] {
    puts [format "hold buffers ahead of %-24s %5d" $key [dict get $sram_pins $key]]
  }
}
