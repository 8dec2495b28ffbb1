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

# cfg_clk keeps release 1.5's tree. The builder gives cfg_clk another tree when clk is left out of its run, so it
# runs on both clocks with release 1.5's gate sizes, and its tree of clk is taken out again.
set release_1_5_gate_steps {4 ICGx1_ASAP7_75t_L 10 ICGx2_ASAP7_75t_L 16 ICGx3_ASAP7_75t_L 24 ICGx4_ASAP7_75t_L
                            1000000 ICGx5_ASAP7_75t_L}
proc size_by_count {inst count steps} {
  foreach {limit size} $steps {
    if {$count <= $limit} {
      break
    }
  }
  if {$size ne [[$inst getMaster] getName]} {
    replace_cell $inst $size
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $sram_clock_gates_by_name [$inst getName]]} {
    size_by_count $inst [llength [lsearch -all [lmap pin [[[$inst findITerm GCLK] getNet] getITerms] {$pin isInputSignal}] 1]] \
      $release_1_5_gate_steps
  }
}
detailed_placement
clock_tree_synthesis -sink_clustering_size 32 {*}$::env(CLOCK_TREE_BOUNDS)
set builder_buffers {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {![$pin isInputSignal]} {
      continue
    } elseif {[string match BUF* $master]} {
      lappend builder_buffers [$inst getName]
      lappend queue [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      lappend queue [[$inst findITerm GCLK] getNet]
    }
  }
}
if {![llength $builder_buffers]} {
  error "the builder made no tree of clk"
}
remove_buffers {*}$builder_buffers
puts "builder's tree of clk taken out: [llength $builder_buffers] buffers"

# clk: every level of the structure placed by query from the sinks. A gate that drives its registers directly
# is sized by their count, and a gate with leaves by the number of its leaves.
source [file join [file dirname [info script]] clock_structure.tcl]
foreach pin $small_gate_pins {
  set gate [$pin getInst]
  size_by_count $gate [llength [register_pins [[$gate findITerm GCLK] getNet]]] \
    {4 ICGx1_ASAP7_75t_L 10 ICGx2_ASAP7_75t_L 16 ICGx3_ASAP7_75t_L 1000000 ICGx4_ASAP7_75t_L}
}
foreach gate $large_gates {
  size_by_count $gate [llength [[[$gate findITerm GCLK] getNet] getITerms]] {3 ICGx2_ASAP7_75t_L 5 ICGx3_ASAP7_75t_L \
    1000000 ICGx4_ASAP7_75t_L}
}
detailed_placement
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

# the cell of the structure above a pin of the clock network whose name matches the pattern
proc structure_cell {iterm pattern} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# Trim: each cell from the drivers down takes the size that brings its registers' mean arrival nearest the
# mean of all the registers of clk at SS and FF, with every pin of its input and output nets under the slew aim.
# Drivers and the gates on the taps go first, then the gates and fanout buffers below them, then the leaves and
# the gates that drive their registers. The gates above ICGx5 load their driver nearly three times as much, so
# the trim leaves them to the slew round. Registers behind the write data's delay buffers are not counted.
proc registers_below {inst} {
  set pins {}
  set queue [list [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set master [[[$pin getInst] getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master]} {
        lappend pins [get_pins [$pin getName]]
      } elseif {[string match ICG* $master]} {
        lappend queue [[[$pin getInst] findITerm GCLK] getNet]
      } elseif {[regexp {^BUF} $master] && ![string match load_clock_delay* [[$pin getInst] getName]]} {
        lappend queue [[[$pin getInst] findITerm Y] getNet]
      }
    }
  }
  return $pins
}
proc trim_sizes {master} {
  if {[string match ICG* $master]} {
    return [lrange $::clock_gate_sizes 0 4]
  }
  regexp {_ASAP7_75t_(\w+)$} $master -> flavour
  set sizes [lmap size {4 6f 8 10 12 12f 16f 24} {format BUFx%s_ASAP7_75t_%s $size $flavour}]
  return [lmap size $sizes {expr {[[ord::get_db] findMaster $size] eq "NULL" ? [continue] : $size}}]
}
proc output_pins {inst} {
  set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  return [lmap pin [[$output getNet] getITerms] {get_pins [$pin getName]}]
}
proc trim {cells target_slow target_fast} {
  set changed 0
  foreach inst $cells {
    set registers [registers_below $inst]
    if {![llength $registers]} {
      continue
    }
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set pins [concat [output_pins $inst] [lmap pin [[$input getNet] getITerms] {get_pins [$pin getName]}]]
    set start [[$inst getMaster] getName]
    set best ""
    foreach size [trim_sizes $start] {
      replace_cell $inst $size
      set cost [expr {abs([mean_arrival $registers slow] - $target_slow) + abs([mean_arrival $registers fast] - $target_fast)}]
      if {[edge $pins] > $::clock_slew_aim} {
        set cost [expr {1000.0 + $cost}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $size]
      }
    }
    replace_cell $inst [lindex $best 1]
    incr changed [expr {[lindex $best 1] ne $start}]
  }
  return $changed
}
proc trim_levels {} {
  set levels {drivers {} gates {} leaves {}}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $::sram_clock_gates_by_name $name]} {
      continue
    }
    if {[string match clock_driver_* $name] || $name in $::wide_gate_names} {
      dict lappend levels drivers $inst
    } elseif {[regexp {^clock_(fanout|gate_fanout)} $name] || $name in $::large_gate_names} {
      dict lappend levels gates $inst
    } elseif {[string match clock_leaf_* $name] || [string match ICG* $master]} {
      dict lappend levels leaves $inst
    }
  }
  set registers [registers_below $::clock_root]
  set target_slow [mean_arrival $registers slow]
  set target_fast [mean_arrival $registers fast]
  set changed 0
  foreach level {drivers gates leaves} {
    incr changed [trim [dict get $levels $level] $target_slow $target_fast]
  }
  set spread_slow [lmap pin $registers {clock_arrival $pin slow}]
  puts [format "clock trim: %d cells resized, registers %.1f ps mean at SS and %.1f ps at FF, %.1f to %.1f ps at SS" \
    $changed $target_slow $target_fast [tcl::mathfunc::min {*}$spread_slow] [tcl::mathfunc::max {*}$spread_slow]]
}
set large_gate_names [lmap gate $large_gates {$gate getName}]
set wide_gate_names [lmap gate $wide_gates {$gate getName}]
proc edge {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
}
set clock_gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
                      ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set clock_slew_aim 50.0
trim_levels

# loads and edges of the trunk, the taps and the drivers on the tree stage's estimate
foreach inst [$block getInsts] {
  if {[regexp {^clock_(root|tap|driver|fanout|gate_fanout)} [$inst getName]]} {
    set net [get_nets [[[$inst findITerm Y] getNet] getName]]
    puts [format "structure %-22s %s %3d loads, %5.1f fF, edge %4.1f ps slow" [$inst getName] \
      [[$inst getMaster] getName] [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}] \
      [get_property $net capacitance] [get_property [get_pins [[$inst findITerm Y] getName]] slew_max]]
  }
}

# Each SRAM's clock gate is placed beside its clock pin and fed from its own lane's branch. The index SRAM's
# gate hangs on the driver that feeds most of its loop registers, beside their gates and fanout buffers, and
# so takes the edge with them, since an early clock there comes off the probe loop. The value SRAM's gate
# hangs a level above, on that driver's tap, for its window 30 to 60 ps early at SS (specification, section
# SRAM clock windows). An SRAM clock pin loads about 25 fF, so a buffer beside the pin takes the edge, and the
# gate and buffer sizes trim the arrival to the middle of the window at SS and at FF, each offset counted against
# the window's half width, the gate in RVT too where LVT is early.
set sram_aims {fakeram_256x64 {-1.2 3.2 13.2 7.6} fakeram7_256x32 {-46.0 -23.2 15.6 9.3}}
# the offset from the target at each corner as a share of the window's half width
proc sram_offset {pin target_slow target_fast half_slow half_fast} {
  return [expr {abs([clock_arrival $pin slow] - $target_slow) / $half_slow + \
    abs([clock_arrival $pin fast] - $target_fast) / $half_fast}]
}
# the sizes of an sram's gate and pin buffer that bring its clock nearest its target
proc size_sram_clock {inst} {
  set gate [dict get $::sram_clock_gates $inst]
  set sram_buffer [dict get $::sram_buffers $inst]
  set feed [dict get $::sram_feeds $inst]
  set sram_pin [get_pins [[dict get $::sram_clock_pins $inst] getName]]
  set lane_clocks [lane_register_clocks $inst]
  set lane_slow [mean_arrival $lane_clocks slow]
  set lane_fast [mean_arrival $lane_clocks fast]
  lassign [dict get $::sram_aims [[$inst getMaster] getName]] aim_slow aim_fast half_slow half_fast
  set target_slow [expr {$lane_slow + $aim_slow}]
  set target_fast [expr {$lane_fast + $aim_fast}]
  set gate_output [get_pins [[$gate findITerm GCLK] getName]]
  set feed_pins [lmap term [[[$feed findITerm Y] getNet] getITerms] {get_pins [$term getName]}]
  set buffer_output [get_pins -of_objects [get_cells [$sram_buffer getName]] -filter "direction == output"]
  set best ""
  foreach size [concat $::clock_gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R
                                             ICGx5_ASAP7_75t_R}] {
    replace_cell $gate $size
    foreach buffer_size {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_L
                         BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
      replace_cell $sram_buffer $buffer_size
      set offset [sram_offset $sram_pin $target_slow $target_fast $half_slow $half_fast]
      set slew [edge [concat [list $sram_pin $gate_output $buffer_output] $feed_pins]]
      set cost [expr {$slew > $::clock_slew_aim ? 1000.0 + $slew : $offset}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $size $buffer_size]
      }
    }
  }
  lassign $best cost size buffer_size
  replace_cell $gate $size
  replace_cell $sram_buffer $buffer_size
  puts [format "%s: %d lane registers at %.1f ps fast, target %.1f ps, gate %s on %s, %s and %s beside the pin, offset %.1f and %.1f ps, edge %.1f ps slow" \
    [$inst getName] [llength $lane_clocks] $lane_fast $target_fast [$gate getName] [$feed getName] $size $buffer_size \
    [expr {[clock_arrival $sram_pin slow] - $target_slow}] [expr {[clock_arrival $sram_pin fast] - $target_fast}] \
    [get_property $sram_pin slew_max]]
}
set sram_feeds {}
set sram_buffers {}
foreach inst [dict keys $sram_clock_pins] {
  set pin [dict get $sram_clock_pins $inst]
  set gate [dict get $sram_clock_gates $inst]
  set sram_pin [get_pins [$pin getName]]
  set lane_clocks [lane_register_clocks $inst]

  set votes {}
  foreach clock $lane_clocks {
    set driver [structure_cell [$block findITerm [get_full_name $clock]] clock_driver_*]
    if {$driver ne ""} {
      dict incr votes $driver
    }
  }
  if {![dict size $votes]} {
    error "no driver of the clock structure feeds the loop registers of [$inst getName]"
  }
  set feed [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set feed [structure_cell [$feed findITerm A] clock_tap_*]
  }

  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $gate setLocation $pin_x [expr {$pin_y - [dbu 1.0]}]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect [[$feed findITerm Y] getNet]
  set sram_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [list $sram_pin] \
    -location [list [microns $pin_x] [microns [expr {$pin_y + [dbu 1.0]}]]] -buffer_name sram_clock_buffer \
    -net_name sram_clock]
  dict set sram_feeds $inst $feed
  dict set sram_buffers $inst $sram_buffer
  estimate_parasitics -placement
  size_sram_clock $inst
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

# The write-data registers are port registers of the load bus, so their delay is bounded at the slow corner by
# the port-register skew that the specification allows (section Write-data clock). Unbounded, one of them sat
# 46.1 ps after the mean at sign-off (layout route-28).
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

set write_data_after_mean 28.0
set write_latest [expr {$port_mean_slow + $write_data_after_mean}]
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
# The last trim: the write-data delays, the spares and the slew round moved the arrivals, so the structure and
# the SRAM clocks are trimmed again. The write-data registers stay out of every mean, being late on purpose.
trim_levels
foreach inst [dict keys $sram_clock_pins] {
  size_sram_clock $inst
}
detailed_placement
estimate_parasitics -placement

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
write_db $layout/tree.odb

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
