source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
read_stage place
read_constraints
hold_probe_loops
set_layers
set block [ord::get_db_block]

# The clock is routed on M5 and above, so the estimate takes M5's resistance rather than the platform's average.
set_wire_rc -clock -layer M5

# Each SRAM is clocked through a clock gate of its own. The tree builder would give the SRAMs a macro tree of
# their own, clocked well apart from the lane registers, so each gate's clock input is taken off the net here and
# joined to the register tree below, with the gate beside the SRAM's clock pin.
set sram_clock_pins {}
set sram_clock_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "the clock pin of [$inst getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    dict set sram_clock_pins $inst $pin
    dict set sram_clock_gates $inst $gate
    [$gate findITerm CLK] disconnect
  }
}
set sram_clock_gates_by_name [dict create {*}[concat {*}[lmap gate [dict values $sram_clock_gates] {list [$gate getName] 1}]]]
set sram_names [lmap inst [dict keys $sram_clock_pins] {get_full_name [get_cells [$inst getName]]}]

# The RTL instantiates every clock gate at the smallest size. A gate that drives a cluster of registers through
# a buffer of its own takes its tap a level higher in the tree, and with some three hundred gates that loaded the
# upper levels and made the whole tree later. Each gate is sized here by the registers behind it, so that most
# gates drive their cluster directly.
set clock_gate_steps {4 ICGx1_ASAP7_75t_L 10 ICGx2_ASAP7_75t_L 16 ICGx3_ASAP7_75t_L 24 ICGx4_ASAP7_75t_L
                      1000000 ICGx5_ASAP7_75t_L}
set sized_gates [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $sram_clock_gates_by_name [$inst getName]]} {
    continue
  }
  set sinks 0
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      incr sinks
    }
  }
  foreach {limit size} $clock_gate_steps {
    if {$sinks <= $limit} {
      break
    }
  }
  if {$size ne [[$inst getMaster] getName]} {
    replace_cell $inst $size
    dict incr sized_gates $size
  }
}
puts "clock gates sized by their registers: $sized_gates"
detailed_placement

# One tree a clock from its port on the south edge. The clock pins' limit is 60 ps at the typical corner;
# the tree is built under it at the slow one, and leaves of 32 pins keep wide gated clusters under it too.
# The builder takes its slew aim from the bounds above. The constraints' clock-path limit applies only once the
# tree is built: with it, the builder built another tree on the same placement, with 1,007 buffers for 646 and
# the port registers' insertion 25 ps earlier at SS (layout route-37). The slew round below holds every pin of
# the network to the aim.
clock_tree_synthesis -sink_clustering_size 32 {*}$::env(CLOCK_TREE_BOUNDS)
estimate_parasitics -placement

# arrivals at the slow corner are late ones, at the fast corner early ones
proc clock_arrival {pin corner} {
  if {$corner eq "slow"} {
    return [get_property $pin arrival_max_rise]
  }
  return [get_property $pin arrival_min_rise]
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The list load's write registers in each lane, which reach the SRAMs' write data, address and enables. They
# are clocked late on purpose below, so they take no part in placing the SRAM clocks.
proc load_register {name} {
  return [regexp {u_lane\.load_(index|address|active|value)\[?} [string map {\\ {}} $name]]
}

# the lane registers of an sram that set its clock: those that drive its inputs and those that take its read
# data, the load's write registers left out
proc lane_register_clocks {inst} {
  set cell [get_cells [$inst getName]]
  set clocks {}
  foreach pin [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only] {
    if {[get_property $pin is_clock]} {
      lappend clocks $pin
    }
  }
  foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only] {
    foreach clock [get_pins -of_objects [get_property $pin instance] -filter "is_clock == 1"] {
      lappend clocks $clock
    }
  }
  return [lmap pin [lsort -unique $clocks] {
    set name [get_full_name [get_property $pin instance]]
    expr {$name in $::sram_names || [load_register $name] ? [continue] : $pin}
  }]
}

# nets of the core tree ahead of every clock gate, and their buffers
set tree_nets {}
set tree_buffers {}
set leaf_buffers {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  dict set tree_nets $net 1
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master] && [$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![dict exists $tree_nets $output]} {
        lappend queue $output
        dict set tree_buffers $inst $output
      }
    } elseif {[regexp {^SDFH|^DFF} $master]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        dict set leaf_buffers [$driver getInst] $net
      }
    }
  }
}
puts "core tree: [dict size $tree_nets] nets ahead of the clock gates, [dict size $leaf_buffers] leaf buffers"

# Each SRAM's clock gate is placed beside its clock pin and fed from the input of a buffer of the core tree near
# it. The index SRAMs take the edge with their lane registers, since an early clock there comes off the probe
# loop. The value SRAMs take it 24 ps early at the fast corner, the middle of their window (specification,
# section SRAM clock windows): all their inputs need 50 ps of hold, and their input and read paths have
# over 400 ps of setup slack to give. At 20 ps, the gates came 14 to 19 ps early and the inputs took 77 hold
# cells (layout route-27).
# An SRAM clock pin loads about 25 fF, which ICGx5 drives in about 65 ps at the slow corner, so each gate takes
# the feed and size nearest its target among those that keep the edge under the aim. A gate loads its feed, and
# moving it moves the registers below: with lane 0's index gate off release 1.4's feed, the dispatcher's entry
# registers came 7 ps earlier (layout route-39). A feed other than release 1.4's therefore costs 4 ps.
source [file join [file dirname [info script]] sram_feeds.tcl]
set new_feed_cost 4.0
set sram_early {fakeram_256x64 0.0 fakeram7_256x32 24.0}
set clock_gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
                      ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set clock_slew_aim 50.0
# a first guess of a gate's delay from its clock input to the SRAM's pin, at the fast corner
set gate_delay_fast 27.0
proc edge {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
}
proc sram_offset {pin target_slow target_fast} {
  return [expr {abs([clock_arrival $pin slow] - $target_slow) + abs([clock_arrival $pin fast] - $target_fast)}]
}
foreach inst [dict keys $sram_clock_pins] {
  set pin [dict get $sram_clock_pins $inst]
  set gate [dict get $sram_clock_gates $inst]
  set sram_pin [get_pins [$pin getName]]
  set lane_clocks [lane_register_clocks $inst]
  set lane_slow [mean_arrival $lane_clocks slow]
  set lane_fast [mean_arrival $lane_clocks fast]
  set early [dict get $sram_early [[$inst getMaster] getName]]
  set target_fast [expr {$lane_fast - $early}]
  set target_slow [expr {$lane_slow - $early * $lane_slow / $lane_fast}]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $gate setLocation $pin_x [expr {$pin_y - [dbu 1.0]}]
  $gate setPlacementStatus PLACED

  # Feeds: the input nets of the core tree's buffers near the pin and of their drivers, ranked by their
  # arrival at the fast corner plus the gate's delay and by distance. The best few are tried with every size.
  set candidates {}
  dict for {tree_buffer tree_net} $tree_buffers {
    set box [$tree_buffer getBBox]
    set distance [microns [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]]
    if {$distance > 40.0} {
      continue
    }
    # the buffer's input net, and the net a level up, which also reaches the buffer
    set feeds [list $tree_buffer]
    set parent [[[$tree_buffer findITerm A] getNet] getFirstOutput]
    if {$parent ne "NULL" && [dict exists $tree_buffers [$parent getInst]]} {
      lappend feeds [$parent getInst]
    }
    foreach feed $feeds {
      set feed_arrival [clock_arrival [get_pins [[$feed findITerm A] getName]] fast]
      # half a picosecond a micron keeps the gate's clock wire short
      set cost [expr {abs($feed_arrival + $gate_delay_fast - $target_fast) + 0.5 * $distance}]
      lappend candidates [list $cost $feed]
    }
  }
  set candidates [lsort -unique -index 1 $candidates]
  if {![llength $candidates]} {
    error "no buffer of the core tree within 40 um of [$inst getName]"
  }
  set gate_clock [$gate findITerm CLK]
  set feeds [lmap candidate [lrange [lsort -real -index 0 $candidates] 0 7] {lindex $candidate 1}]
  set old_feed [$block findInst [dict get $release_1_4_feeds [string map {\\ {}} [$inst getName]]]]
  if {$old_feed eq "NULL"} {
    error "release 1.4's feed of [$inst getName] is not in the tree"
  }
  set feeds [concat [list $old_feed] [lsearch -all -inline -not -exact $feeds $old_feed]]
  set gate_output [get_pins [[$gate findITerm GCLK] getName]]
  set best ""
  foreach tree_buffer $feeds {
    $gate_clock connect [[$tree_buffer findITerm A] getNet]
    estimate_parasitics -placement
    foreach size $clock_gate_sizes {
      replace_cell $gate $size
      set offset [sram_offset $sram_pin $target_slow $target_fast]
      set slew [edge [list $sram_pin $gate_output]]
      set cost [expr {($slew > $clock_slew_aim ? 1000.0 + $slew : $offset) + ($tree_buffer eq $old_feed ? 0.0 : $new_feed_cost)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $tree_buffer $size ""]
      }
    }
    $gate_clock disconnect
  }

  # The larger gates no longer trim the arrival, so where none comes within 3 ps a buffer beside the pin
  # takes the edge, and the gate and buffer sizes trim.
  if {[lindex $best 0] > 3.0} {
    set sram_buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins [list $sram_pin] \
      -location [list [microns $pin_x] [microns [expr {$pin_y + [dbu 1.0]}]]] -buffer_name sram_clock_buffer \
      -net_name sram_clock]
    set buffer_output [get_pins -of_objects [get_cells [$sram_buffer getName]] -filter "direction == output"]
    foreach tree_buffer [lrange $feeds 0 5] {
      $gate_clock connect [[$tree_buffer findITerm A] getNet]
      foreach size [lrange $clock_gate_sizes 0 4] {
        replace_cell $gate $size
        foreach buffer_size {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} {
          replace_cell $sram_buffer $buffer_size
          estimate_parasitics -placement
          set offset [sram_offset $sram_pin $target_slow $target_fast]
          set slew [edge [list $sram_pin $gate_output $buffer_output]]
          set cost [expr {($slew > $clock_slew_aim ? 1000.0 + $slew : $offset) + ($tree_buffer eq $old_feed ? 0.0 : $new_feed_cost)}]
          if {$cost < [lindex $best 0]} {
            set best [list $cost $tree_buffer $size $buffer_size]
          }
        }
      }
      $gate_clock disconnect
    }
    if {[lindex $best 3] eq ""} {
      remove_buffers $sram_buffer
    } else {
      replace_cell $sram_buffer [lindex $best 3]
    }
  }
  lassign $best cost tree_buffer size buffer_size
  $gate_clock connect [[$tree_buffer findITerm A] getNet]
  replace_cell $gate $size
  estimate_parasitics -placement
  puts [format "%s: %d lane registers at %.1f ps fast, target %.1f ps, gate %s fed at the input of %s, %s%s, offset %.1f ps, edge %.1f ps slow" \
    [$inst getName] [llength $lane_clocks] $lane_fast $target_fast [$gate getName] [$tree_buffer getName] $size \
    [expr {$buffer_size eq "" ? "" : " and $buffer_size beside the pin"}] [sram_offset $sram_pin $target_slow $target_fast] \
    [get_property $sram_pin slew_max]]
}
detailed_placement
estimate_parasitics -placement

# The index SRAMs' write data comes from the load's write registers over short wires and needs 50 ps of hold,
# which took 347 delay cells when the SRAM clock followed every lane register. Those registers have over
# 400 ps of setup slack, so their clock is delayed instead, by buffers on each leaf net's write-data register
# pins. The delay is sized from the miss at the SRAM and bounded by the hold slack of the load bus into the
# same registers, so that no miss moves upstream. The SRAM clocks above follow the probe loop and read
# registers alone.
set hold_aim 10.0
set_propagated_clock [all_clocks]
proc pin_hold {inst name} {
  return [get_property [get_pins [[$inst findITerm $name] getName]] slack_min]
}
set write_leaves {}
foreach inst [$block getInsts] {
  if {[regexp {u_lane\.load_index\[} [string map {\\ {}} [$inst getName]]]} {
    dict lappend write_leaves [[$inst findITerm CLK] getNet] $inst
  }
}
set delay_steps {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L
                 BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set load_delay_buffers 0
set worst_before ""

# The write-data registers are port registers of the load bus, so their delay is also bounded at the slow
# corner by the port-register skew that the specification allows, 30 ps from the mean, less 2 ps for
# sign-off's extraction. Unbounded, one of them sat 46.1 ps after the mean at sign-off (layout route-28), and
# with a first stage let past the bound 36.8 ps (route-31).
set port_skew_aim 28.0
set port_clock_pins {}
foreach path [find_timing_paths -from [get_ports {qry_* ld_* sc_tready}] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1] {
  lappend port_clock_pins {*}[get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]] -filter "is_clock == 1"]
}
foreach path [find_timing_paths -to [get_ports {qry_tready ld_tready sc_tvalid sc_tdata*}] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_clock_pins {*}[get_pins -of_objects [get_cells -of_objects [get_property $path startpoint]] -filter "is_clock == 1"]
}
set port_mean_slow [mean_arrival [lsort -unique $port_clock_pins] slow]

# The latest port register is also held to release 1.4's latest at the slow corner plus the 5 ps that the
# clock-arrival check allows, less the 2 ps, since a drop-in's top balances to that table. Re-fed index SRAMs
# can come later within their window, and the write data's delay would follow them past it. The tree's
# estimate here reads later than sign-off's extraction, so the bound is taken from the table's mean.
set reference [open $::env(CLOCK_ARRIVALS_REFERENCE)]
set latest_after_mean ""
foreach line [split [read $reference] "\n"] {
  if {[lindex $line 0] eq "ports" && [lindex $line 1] eq "slow"} {
    set latest_after_mean [expr {[lindex $line 5] - [lindex $line 4] + 5.0 - 2.0}]
  }
}
close $reference
if {$latest_after_mean eq ""} {
  error "no port-register line at the slow corner in $::env(CLOCK_ARRIVALS_REFERENCE)"
}
set write_latest [expr {$port_mean_slow + min($port_skew_aim, $latest_after_mean)}]
proc latest_arrival {pins corner} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [clock_arrival $pin $corner])}]
  }
  return $latest
}
puts [format "port registers: %d, mean %.1f ps slow; write-data registers held to %.1f ps, %.1f ps after it" \
  [llength [lsort -unique $port_clock_pins]] $port_mean_slow $write_latest [expr {$write_latest - $port_mean_slow}]]
proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
dict for {leaf registers} $write_leaves {
  set miss 0.0
  set room ""
  foreach inst $registers {
    set miss [expr {max($miss, $hold_aim - [pin_hold $inst QN])}]
    set slack [pin_hold $inst D]
    if {$room eq "" || $slack - $hold_aim < $room} {
      set room [expr {$slack - $hold_aim}]
    }
  }
  if {$worst_before eq "" || $hold_aim - $miss < $worst_before} {
    set worst_before [expr {$hold_aim - $miss}]
  }
  set target [expr {min($miss, $room)}]
  if {$target < 2.0} {
    puts [format "  %s: %d write-data registers, miss %.1f ps, room %.1f ps, left alone" [$leaf getName] \
      [llength $registers] $miss $room]
    continue
  }

  # stages of the smallest delay that reaches the target, each sized from the fast end
  set pins [lmap inst $registers {get_pins [[$inst findITerm CLK] getName]}]
  set before_fast [mean_arrival $pins fast]
  set before_slow [mean_arrival $pins slow]
  set x 0
  set y 0
  foreach inst $registers {
    set x [expr {$x + [[$inst getBBox] xMin]}]
    set y [expr {$y + [[$inst getBBox] yMin]}]
  }
  set location [list [microns [expr {$x / [llength $registers]}]] [microns [expr {$y / [llength $registers]}]]]
  set stages 0
  while {$stages < 3 && [mean_arrival $pins fast] - $before_fast < $target} {
    set buffer [insert_buffer -buffer_cell [lindex $delay_steps 0] -load_pins $pins -location $location \
      -buffer_name load_clock_delay -net_name load_clock]
    set chosen ""
    foreach size $delay_steps {
      replace_cell $buffer $size
      estimate_parasitics -placement
      if {[worst_slew $pins] > $clock_slew_aim} {
        continue
      }
      if {[latest_arrival $pins slow] > $write_latest} {
        break
      }
      set chosen $size
      if {[mean_arrival $pins fast] - $before_fast >= $target} {
        break
      }
    }
    if {$chosen eq ""} {
      # no size keeps the bound, so the stage is taken out again
      remove_buffers $buffer
      estimate_parasitics -placement
      break
    }
    replace_cell $buffer $chosen
    estimate_parasitics -placement
    incr stages
    incr load_delay_buffers
  }
  puts [format "  %s: %d write-data registers, miss %.1f ps, room %.1f ps, delayed %.1f ps fast and %.1f ps slow by %d buffers, latest %+.1f ps from the port mean" \
    [$leaf getName] [llength $registers] $miss $room [expr {[mean_arrival $pins fast] - $before_fast}] \
    [expr {[mean_arrival $pins slow] - $before_slow}] $stages [expr {[latest_arrival $pins slow] - $port_mean_slow}]]
}
detailed_placement
estimate_parasitics -placement
set worst_after ""
dict for {leaf registers} $write_leaves {
  foreach inst $registers {
    set slack [pin_hold $inst QN]
    if {$worst_after eq "" || $slack < $worst_after} {
      set worst_after $slack
    }
  }
}
puts [format "index sram write data: worst hold %.1f ps before and %.1f ps after %d delay buffers, aim %.1f ps" \
  $worst_before $worst_after $load_delay_buffers $hold_aim]

source [file join [file dirname [info script]] spares.tcl]

# Every driver of the clock network, from the ports through tree buffers, clock gates and the write-data delay
# buffers, takes the next size up while its output or a pin that it drives is over the aim at the slow corner. A gate at its
# largest size gets a buffer below it.
proc clock_network_drivers {} {
  set block [ord::get_db_block]
  set drivers {}
  set queue [lmap port {clk cfg_clk} {[$block findBTerm $port] getNet}]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set input [[$pin getMTerm] getName]
      if {[regexp {^(BUF|INV|HB)} $master] && $input eq "A"} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $input eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$output ne "NULL"} {
        dict set drivers $inst $output
        lappend queue $output
      }
    }
  }
  return $drivers
}
proc load_slew {net} {
  set worst 0.0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] || [$pin isOutputSignal]} {
      set slew [get_property [get_pins [$pin getName]] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
# the next size of a buffer in its own flavour, or of a gate
set buffer_sizes {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
proc next_size {master} {
  if {[string match ICG* $master]} {
    set step [lsearch $::clock_gate_sizes $master]
    return [expr {$step >= 0 && $step < [llength $::clock_gate_sizes] - 1 ? [lindex $::clock_gate_sizes $step+1] : ""}]
  }
  if {![regexp {^BUFx([0-9]+f?)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
    return ""
  }
  set step [lsearch $::buffer_sizes $size]
  while {$step >= 0 && [incr step] < [llength $::buffer_sizes]} {
    set name [format BUFx%s_ASAP7_75t_%s [lindex $::buffer_sizes $step] $flavour]
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      return $name
    }
  }
  return ""
}
set gate_buffers 0
foreach round {1 2 3 4 5 6} {
  set upsized {}
  set below 0
  dict for {inst net} [clock_network_drivers] {
    if {[load_slew $net] <= $clock_slew_aim} {
      continue
    }
    set master [[$inst getMaster] getName]
    set size [next_size $master]
    if {$size ne ""} {
      replace_cell $inst $size
      dict incr upsized [regsub {x.*} $master {}]
    } elseif {[string match ICG* $master]} {
      set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? [get_pins [$pin getName]] : [continue]}}]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $loads -buffer_name clock_gate_buffer \
        -net_name clock_gate_buffered
      incr below
      incr gate_buffers
    }
  }
  puts "clock slew round $round: upsized $upsized, buffers below gates $below"
  if {![dict size $upsized] && !$below} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
set worst_by_class {}
dict for {inst net} [clock_network_drivers] {
  set class [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "buffer"}]
  set slew [load_slew $net]
  if {![dict exists $worst_by_class $class] || $slew > [lindex [dict get $worst_by_class $class] 0]} {
    dict set worst_by_class $class [list $slew [$inst getName]]
  }
}
dict for {class worst} $worst_by_class {
  puts [format "clock network: worst %s load slew %.1f ps slow, below %s" $class {*}$worst]
}

# the sram clock against its lane registers
proc report_sram_clocks {} {
  foreach inst [dict keys $::sram_clock_pins] {
    set pin [get_pins [[dict get $::sram_clock_pins $inst] getName]]
    set lane_clocks [lane_register_clocks $inst]
    set line [format "sram clock %-36s" [$inst getName]]
    foreach corner {slow fast} {
      set sram [clock_arrival $pin $corner]
      set lane [mean_arrival $lane_clocks $corner]
      append line [format "  %s: pin %.1f ps, lane %.1f ps, offset %+.1f ps" $corner $sram $lane [expr {$sram - $lane}]]
    }
    puts $line
  }
}
report_sram_clocks
report_clock_latency
report_clock_skew
report_clock_skew -hold

source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# Port budgets count from the tree's mean arrival once it is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
hold_probe_loops
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# hold at the SRAM inputs before repair, by macro and pin group
proc report_sram_input_hold {aim} {
  set groups {}
  foreach inst [dict keys $::sram_clock_pins] {
    set master [[$inst getMaster] getName]
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [[$pin getMTerm] getName] eq "clk"} {
        continue
      }
      regsub {\[.*} [[$pin getMTerm] getName] {} group
      set slack [get_property [get_pins [$pin getName]] slack_min]
      set key "$master $group"
      if {![dict exists $groups $key]} {
        dict set groups $key [list 0 0 1e9]
      }
      lassign [dict get $groups $key] pins misses worst
      dict set groups $key [list [incr pins] [expr {$misses + ($slack < $aim)}] [expr {min($worst, $slack)}]]
    }
  }
  dict for {key counts} $groups {
    lassign $counts pins misses worst
    puts [format "sram input hold %-28s %4d pins, %4d under %.0f ps, worst %.1f ps" $key $pins $misses $aim $worst]
  }
}
report_sram_input_hold 5.0

# Setup and hold at both corners. Hold is repaired to just under zero, which keeps out the router's own
# padding of narrowly met endpoints: the routed layout is repaired again on its extracted wires.
set before [lmap inst [$block getInsts] {$inst getName}]
repair_timing -setup
repair_hold -0.1
detailed_placement
check_placement -verbose
global_connect

# hold buffers: the new buffers, and those of them that lead to an sram input
set new_buffers {}
set old_names [dict create {*}[concat {*}[lmap name $before {list $name 1}]]]
foreach inst [$block getInsts] {
  if {![dict exists $old_names [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    dict set new_buffers $inst 1
  }
}
proc buffers_ahead_of {pins} {
  set count 0
  foreach pin $pins {
    set net [$pin getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![dict exists $::new_buffers [$driver getInst]]} {
        break
      }
      incr count
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return $count
}
set sram_inputs {}
foreach inst [dict keys $sram_clock_pins] {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend sram_inputs $pin
    }
  }
}
set sram_input_buffers [buffers_ahead_of $sram_inputs]
set scan_inputs {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_inputs [$inst findITerm SI]
  }
}
set scan_input_buffers [buffers_ahead_of $scan_inputs]
puts "buffers added by timing repair: [dict size $new_buffers], $sram_input_buffers of them ahead of sram inputs,\
  $scan_input_buffers ahead of scan inputs"

# reports
estimate_parasitics -placement
report_sram_clocks
report_clock_pin_slew 60
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_channels
report_vt_mix
write_stage cts
