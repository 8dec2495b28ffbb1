set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# cell sizes and loads of the structure
set leaf_cell BUFx8_ASAP7_75t_L
set fanout_cell BUFx12f_ASAP7_75t_L
set driver_cell BUFx16f_ASAP7_75t_L
set trunk_cell BUFx24_ASAP7_75t_L
set direct_registers 24
set leaf_load 34.0
set fanout_load 35.0
set driver_load 50.0
set gate_load 20.0
set wire_capacitance 0.17

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_capacitance {pin} {
  set key "[[[$pin getInst] getMaster] getName]/[[$pin getMTerm] getName]"
  if {![dict exists $::pin_capacitances $key]} {
    dict set ::pin_capacitances $key [get_property [lindex [get_lib_pins $key] 0] capacitance]
  }
  return [dict get $::pin_capacitances $key]
}
set pin_capacitances {}

# a net's load before routing: pin capacitance and a Steiner estimate over the pins' box
proc group_load {pins} {
  set load 0.0
  set xs {}
  set ys {}
  foreach pin $pins {
    set load [expr {$load + [pin_capacitance $pin]}]
    lassign [center [$pin getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wire [expr {$width + $height + 0.5 * sqrt([llength $pins] * $width * $height)}]
  return [expr {$load + $::wire_capacitance * $wire}]
}

proc box_half_perimeter {places} {
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
    [tcl::mathfunc::min {*}$ys]}]
}

# A group is split into as few parts of equal size as keep each part's load under the limit, so that the parts
# of one net load their buffers alike. Each cut is taken across either axis, within a sixth of the pins of the
# equal share, where the two boxes are smallest, so that a cut follows the gaps between register clusters.
proc split_equal {places parts} {
  if {$parts <= 1} {
    return [list [lmap place $places {lindex $place 2}]]
  }
  set count [llength $places]
  set first_parts [expr {$parts / 2}]
  set share [expr {round(double($count) * $first_parts / $parts)}]
  set slack [expr {max(0, $count / 6)}]
  set best ""
  foreach axis {0 1} {
    set sorted [lsort -real -index $axis $places]
    for {set cut [expr {max(1, $share - $slack)}]} {$cut <= min($count - 1, $share + $slack)} {incr cut} {
      set cost [expr {[box_half_perimeter [lrange $sorted 0 $cut-1]] + [box_half_perimeter [lrange $sorted $cut end]]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $axis $cut]
      }
    }
  }
  lassign $best cost axis cut
  set sorted [lsort -real -index $axis $places]
  return [concat [split_equal [lrange $sorted 0 $cut-1] $first_parts] \
    [split_equal [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

proc split_by_load {pins limit} {
  set places [lmap pin $pins {concat [center [$pin getInst]] [list $pin]}]
  set parts [expr {max(1, int(ceil([group_load $pins] / $limit)))}]
  while {$parts < [llength $pins]} {
    set groups [split_equal $places $parts]
    if {[tcl::mathfunc::max {*}[lmap group $groups {group_load $group}]] <= $limit} {
      return $groups
    }
    incr parts
  }
  return [lmap pin $pins {list $pin}]
}

proc centroid {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [center [$pin getInst]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# one buffer ahead of a group of loads on one net
proc drive {pins cell name {location ""}} {
  if {$location eq ""} {
    set location [centroid $pins]
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap pin $pins {get_pins [$pin getName]}] \
    -location $location -buffer_name $name -net_name ${name}_net]
  return $buffer
}

proc register_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    if {![regexp {^(SDFH|DFF)} [[[$pin getInst] getMaster] getName]]} {
      error "clock structure: [[$pin getInst] getName] on [$net getName] is not a register"
    }
    lappend pins $pin
  }
  return $pins
}

# sinks of clk: free registers, clock gates by their register count, and the sram gates apart
set free_pins {}
set small_gate_pins {}
set large_gates {}
set register_places {}
foreach pin [$clock_net getITerms] {
  if {![$pin isInputSignal]} {
    continue
  }
  set inst [$pin getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    if {[dict exists $sram_clock_gates_by_name [$inst getName]]} {
      continue
    }
    set registers [register_pins [[$inst findITerm GCLK] getNet]]
    if {[llength $registers] > $direct_registers} {
      lappend large_gates $inst
    } else {
      lappend small_gate_pins $pin
    }
    foreach register $registers {
      lappend register_places [center [$register getInst]]
    }
  } elseif {[regexp {^(SDFH|DFF)} $master]} {
    lappend free_pins $pin
    lappend register_places [center $inst]
  } else {
    error "clock structure: $master [$inst getName] on clk is neither a register nor a clock gate"
  }
}
puts "clock structure: [llength $free_pins] free registers, [llength $small_gate_pins] gates that drive their registers,\
  [llength $large_gates] gates with leaves, [llength $register_places] registers"

# Four taps on an H about the root, one in each quarter of the registers. The root stands at the registers'
# mean place and is fed by the pin's own wire, which costs the top's edge little. Each tap stands at the mean
# distance of the registers from the root on either axis, so that the paths from the root are of equal length.
set register_count [llength $register_places]
set root_x 0.0
set root_y 0.0
foreach place $register_places {
  set root_x [expr {$root_x + [lindex $place 0] / $register_count}]
  set root_y [expr {$root_y + [lindex $place 1] / $register_count}]
}
set tap_dx 0.0
set tap_dy 0.0
foreach place $register_places {
  set tap_dx [expr {$tap_dx + abs([lindex $place 0] - $root_x) / $register_count}]
  set tap_dy [expr {$tap_dy + abs([lindex $place 1] - $root_y) / $register_count}]
}
set tap_places {}
foreach step_x {-1 -1 1 1} step_y {-1 1 -1 1} {
  lappend tap_places [list [expr {$root_x + $step_x * $tap_dx}] [expr {$root_y + $step_y * $tap_dy}]]
}
proc tap_of {inst} {
  lassign [center $inst] x y
  return [expr {2 * ($x > $::root_x) + ($y > $::root_y)}]
}
puts [format "clock structure: root at %.1f %.1f um, taps %.1f um and %.1f um off it" $root_x $root_y $tap_dx $tap_dy]

# Leaves below the gates with many registers. A gate drives far less than a buffer of its size (ICGx5 takes
# 65 ps at SS to drive 25 fF), so a gate whose leaves would load it too much, such as the loader's along the
# channels, drives fanout buffers beside it for them and stands a level higher, where the drivers stand.
set leaf_count 0
set wide_gates {}
foreach gate $large_gates {
  set leaves {}
  foreach group [split_by_load [register_pins [[$gate findITerm GCLK] getNet]] $leaf_load] {
    lappend leaves [[drive $group $leaf_cell clock_leaf_] findITerm A]
    incr leaf_count
  }
  if {[group_load $leaves] > $gate_load} {
    foreach group [split_by_load $leaves $fanout_load] {
      drive $group $fanout_cell clock_gate_fanout_ [center $gate]
    }
    lappend wide_gates $gate
  }
}

# free registers by tap: leaves, then fanout buffers for the leaves and the small gates
set leaf_buffers {}
set tap_loads [dict create 0 {} 1 {} 2 {} 3 {}]
foreach pin $free_pins {
  dict lappend tap_loads [tap_of [$pin getInst]] $pin
}
set fanout_loads [dict create 0 {} 1 {} 2 {} 3 {}]
foreach tap {0 1 2 3} {
  foreach group [split_by_load [dict get $tap_loads $tap] $leaf_load] {
    set leaf [drive $group $leaf_cell clock_leaf_]
    dict set leaf_buffers $leaf [[$leaf findITerm Y] getNet]
    dict lappend fanout_loads $tap [$leaf findITerm A]
    incr leaf_count
  }
}
foreach pin $small_gate_pins {
  dict lappend fanout_loads [tap_of [$pin getInst]] $pin
}

# drivers by load below each tap, for the fanout buffers and the gates with leaves
set driver_loads [dict create 0 {} 1 {} 2 {} 3 {}]
set fanout_count 0
foreach tap {0 1 2 3} {
  foreach group [split_by_load [dict get $fanout_loads $tap] $fanout_load] {
    dict lappend driver_loads $tap [[drive $group $fanout_cell clock_fanout_${tap}_] findITerm A]
    incr fanout_count
  }
}
set tap_gate_loads [dict create 0 {} 1 {} 2 {} 3 {}]
foreach gate $large_gates {
  if {$gate in $wide_gates} {
    dict lappend tap_gate_loads [tap_of $gate] [$gate findITerm CLK]
  } else {
    dict lappend driver_loads [tap_of $gate] [$gate findITerm CLK]
  }
}
set taps {}
set driver_count 0
foreach tap {0 1 2 3} {
  set drivers {}
  foreach group [split_by_load [dict get $driver_loads $tap] $driver_load] {
    lappend drivers [[drive $group $driver_cell clock_driver_${tap}_] findITerm A]
    incr driver_count
  }
  lappend taps [[drive [concat $drivers [dict get $tap_gate_loads $tap]] $trunk_cell clock_tap_${tap}_ [lindex $tap_places $tap]] findITerm A]
}

# the root
set clock_root [drive $taps $trunk_cell clock_root_ [list $root_x $root_y]]
puts "clock structure: 1 root, 4 taps, $driver_count drivers, [llength $wide_gates] gates on the taps,\
  $fanout_count fanout buffers, $leaf_count leaves"
