source [file join [file dirname [info script]] .. flow setup.tcl]

set output_name $::env(TREE_REPORT_OUT)
file mkdir [file dirname $output_name]
set output [open $output_name w]
proc stop {text} {
  puts "Error: $text"
  close $::output
  file delete -force $::output_name
  exit 1
}
proc figure {phase name args} {
  set line [join [list tree $phase $name {*}$args]]
  puts $line
  puts $::output $line
}

if {![file exists $layout/tree.odb]} {
  stop "no tree database at $layout/tree.odb"
}
read_stage tree
set ::clock_tree_built 1
read_constraints
hold_probe_loops
set_layers
set block [ord::get_db_block]

# Each clock network is walked from its port through buffers, inverters, delay cells and clock gates. Every
# other pin on it is a sink, kept with its cell count from the port, whether a gate lies on its path, and its
# tap: the cell named clock_tap_* on its path, or on a tree without taps the third cell.
set tap_depth 3
proc walk_clock {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no net on the $port port"
  }
  set root [$bterm getNet]
  set nets [dict create $root [list 0 0 none]]
  set queue [list $root]
  set buffers 0
  set gates 0
  set sinks {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [dict get $nets $net] depth gated tap
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set input [[$pin getMTerm] getName]
      if {[regexp {^(BUF|INV|HB)} $master] && $input eq "A"} {
        set next [[$inst findITerm Y] getNet]
        set next_gated $gated
        incr buffers
      } elseif {[string match ICG* $master] && $input eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
        set next_gated 1
        incr gates
      } else {
        dict set sinks [string map {\\ {}} [$pin getName]] [list $depth $gated $tap]
        continue
      }
      if {$next eq "NULL"} {
        continue
      }
      if {[dict exists $nets $next]} {
        stop "the clock network of $port reaches [$next getName] twice"
      }
      set next_depth [expr {$depth + 1}]
      set name [string map {\\ {}} [$inst getName]]
      set next_tap [expr {[string match clock_tap_* $name] || ($next_depth == $::tap_depth && ![string match clock_tap_* $tap]) ? $name : $tap}]
      dict set nets $next [list $next_depth $next_gated $next_tap]
      lappend queue $next
    }
  }
  return [dict create nets [dict keys $nets] buffers $buffers gates $gates sinks $sinks]
}
set networks [dict create clk [walk_clock clk] cfg_clk [walk_clock cfg_clk]]
set clock_sinks [dict get $networks clk sinks]

# register clock pins of clk, each with its depth, gating and tap
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    stop "register clock pin [get_full_name $pin] has no clock"
  }
}
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property [get_property $pin instance] ref_name] in $sram_masters} {
    continue
  }
  set name [string map {\\ {}} [get_full_name $pin]]
  if {![dict exists $clock_sinks $name]} {
    stop "register clock pin $name is not reached from the clk port through buffers and clock gates"
  }
  lappend register_pins [list $pin {*}[dict get $clock_sinks $name]]
}
if {![llength $register_pins]} {
  stop "no register on clk"
}

# sram clock pins and inputs
set sram_clock_pins {}
set sram_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [[$inst findITerm clk] getName]]
  if {![dict exists $clock_sinks $name]} {
    stop "sram clock pin $name is not reached from the clk port"
  }
  lappend sram_clock_pins [list [get_pins [[$inst findITerm clk] getName]] {*}[dict get $clock_sinks $name]]
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] ne "clk"} {
      dict lappend sram_inputs $master [get_pins [$pin getName]]
    }
  }
}
if {[llength $sram_clock_pins] != 2 * $::env(LANES)} {
  stop "[llength $sram_clock_pins] srams for $::env(LANES) lanes"
}
foreach master $sram_masters {
  if {![dict exists $sram_inputs $master]} {
    stop "no $master inputs"
  }
}
set other_sinks [expr {[dict size $clock_sinks] - [llength $register_pins] - [llength $sram_clock_pins]}]
if {$other_sinks} {
  stop "$other_sinks pins on the clk network are neither register nor sram clock pins"
}

# Arrivals at the slow corner are late ones and at the fast corner early ones, both with the derates.
proc arrival {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || $value <= 0 || $value == Inf} {
    stop "no $property at [get_full_name $pin]"
  }
  return $value
}
proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f [expr {$sum / [llength $values]}]] \
    [format %.1f [tcl::mathfunc::max {*}$values]]]
}

# worst slack by endpoint captured by clk, from all violators and the worst paths of each group
proc clock_endpoints {delay corner} {
  set worst {}
  set paths [concat \
    [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] \
    [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000 -endpoint_path_count 1]]
  foreach path $paths {
    if {[catch {get_name [get_property $path endpoint_clock]} clock] || $clock ne "clk"} {
      continue
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      stop "no $delay slack at $endpoint"
    }
    if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
      dict set worst $endpoint $slack
    }
  }
  if {![dict size $worst]} {
    stop "no $delay path to a clk endpoint at the $corner corner"
  }
  return $worst
}

# port registers as the clock-arrival check finds them
set port_registers [dict create clk {} cfg_clk {}]
proc clock_of {cell} {
  set pin [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"]
  if {[llength $pin] != 1} {
    return ""
  }
  set clocks [get_property $pin clocks]
  return [expr {[llength $clocks] == 1 ? [get_name [lindex $clocks 0]] : ""}]
}
# at least a hundred on clk and one a register-port bit on cfg_clk
set port_minimum [dict create clk 100 cfg_clk \
  [llength [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}]]]
proc find_port_registers {} {
  foreach path [find_timing_paths -from [get_ports {qry_* ld_* sc_tready}] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {[llength $cell]} {
      dict set ::port_registers clk [get_full_name $cell] $cell
    }
  }
  foreach path [find_timing_paths -to [get_ports {qry_tready ld_tready sc_tvalid sc_tdata*}] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path startpoint]]
    if {[llength $cell]} {
      dict set ::port_registers clk [get_full_name $cell] $cell
    }
  }
  foreach pin [get_fanout -from [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}] -endpoints_only -flat] {
    set cell [get_property $pin instance]
    if {[llength $cell]} {
      dict set ::port_registers cfg_clk [get_full_name $cell] $cell
    }
  }
  foreach pin [get_fanin -to [get_ports {cfg_ack cfg_rdata*}] -startpoints_only -flat] {
    if {[get_property $pin is_clock]} {
      set cell [get_property $pin instance]
      dict set ::port_registers cfg_clk [get_full_name $cell] $cell
    }
  }
  set scan_flops {}
  foreach pin [get_fanout -from [get_ports {scan_in[15]}] -endpoints_only -flat] {
    lappend scan_flops [get_property $pin instance]
  }
  if {[llength $scan_flops] != 1 || ![llength [lindex $scan_flops 0]] || [clock_of [lindex $scan_flops 0]] ne "cfg_clk"} {
    stop "scan_in\[15\] does not reach one flop on cfg_clk"
  }
  dict set ::port_registers cfg_clk [get_full_name [lindex $scan_flops 0]] [lindex $scan_flops 0]
}

# pin places of a net in microns
proc pin_places {net} {
  set places {}
  foreach term [concat [$net getBTerms] [$net getITerms]] {
    set box [$term getBBox]
    lappend places [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $places
}
proc half_perimeter {places} {
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
    [tcl::mathfunc::min {*}$ys]}]
}

# A rectilinear Steiner tree estimate: the shorter of the minimum spanning tree over the pins and a single
# trunk at the median row or column with a stub to each pin.
proc steiner_length {places} {
  set count [llength $places]
  if {$count < 2} {
    return 0.0
  }
  set distance [lrepeat $count Inf]
  lset distance 0 0.0
  set done [lrepeat $count 0]
  set spanning 0.0
  for {set step 0} {$step < $count} {incr step} {
    set best -1
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $done $index] && ($best < 0 || [lindex $distance $index] < [lindex $distance $best])} {
        set best $index
      }
    }
    lset done $best 1
    set spanning [expr {$spanning + [lindex $distance $best]}]
    lassign [lindex $places $best] x0 y0
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $done $index]} {
        lassign [lindex $places $index] x y
        set length [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$length < [lindex $distance $index]} {
          lset distance $index $length
        }
      }
    }
  }
  set trunks {}
  foreach along {0 1} across {1 0} {
    set values [lsort -real [lmap place $places {lindex $place $across}]]
    set median [lindex $values [expr {$count / 2}]]
    set length [expr {[tcl::mathfunc::max {*}[lmap place $places {lindex $place $along}]] -
      [tcl::mathfunc::min {*}[lmap place $places {lindex $place $along}]]}]
    foreach value $values {
      set length [expr {$length + abs($value - $median)}]
    }
    lappend trunks $length
  }
  return [tcl::mathfunc::min $spanning {*}$trunks]
}

proc report_phase {phase} {
  # Setup at SS and hold at FF on clk endpoints. Hold is also given at SS, where the scan inputs fail deeper
  # than at FF before repair.
  foreach {name delay corner} {setup_slow max slow hold_fast min fast hold_slow min slow} {
    set slacks [dict values [clock_endpoints $delay $corner]]
    set total 0.0
    set failing 0
    foreach slack $slacks {
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    figure $phase $name [format %.1f [tcl::mathfunc::min {*}$slacks]] [format %.1f $total] $failing
  }

  # hold at the sram inputs at FF
  foreach master $::sram_masters {
    set pins [dict get $::sram_inputs $master]
    set slacks {}
    foreach path [find_timing_paths -to $pins -path_delay min -corner fast -group_path_count 1000000 \
                    -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
        dict set slacks $endpoint $slack
      }
    }
    if {[dict size $slacks] != [llength $pins]} {
      stop "[expr {[llength $pins] - [dict size $slacks]}] of [llength $pins] $master inputs have no hold path at the fast corner"
    }
    set below 0
    foreach slack [dict values $slacks] {
      incr below [expr {$slack < 0}]
    }
    figure $phase sram_hold_fast $master [llength $pins] [format %.1f [tcl::mathfunc::min {*}[dict values $slacks]]] $below
  }

  # register spread under each tap, gated against free
  set taps {}
  foreach record $::register_pins {
    lassign $record pin depth gated tap
    dict lappend taps $tap [list $gated [arrival $pin arrival_max_rise] [arrival $pin arrival_min_rise]]
  }
  set worst_slow 0.0
  set worst_fast 0.0
  set worst_gap_slow 0.0
  set worst_gap_fast 0.0
  foreach tap [lsort [dict keys $taps]] {
    set registers [dict get $taps $tap]
    set means {}
    foreach class {all gated free} {
      set chosen [lmap register $registers {
        expr {$class eq "all" || [lindex $register 0] == ($class eq "gated") ? $register : [continue]}
      }]
      if {![llength $chosen]} {
        continue
      }
      set slow [spread [lmap register $chosen {lindex $register 1}]]
      set fast [spread [lmap register $chosen {lindex $register 2}]]
      figure $phase tap $tap $class [llength $chosen] {*}$slow {*}$fast
      dict set means $class [list [lindex $slow 1] [lindex $fast 1]]
      if {$class eq "all"} {
        set worst_slow [expr {max($worst_slow, [lindex $slow 2] - [lindex $slow 0])}]
        set worst_fast [expr {max($worst_fast, [lindex $fast 2] - [lindex $fast 0])}]
      }
    }
    if {[dict exists $means gated] && [dict exists $means free]} {
      lassign [dict get $means gated] gated_slow gated_fast
      lassign [dict get $means free] free_slow free_fast
      if {abs($gated_slow - $free_slow) > abs($worst_gap_slow)} {
        set worst_gap_slow [expr {$gated_slow - $free_slow}]
      }
      if {abs($gated_fast - $free_fast) > abs($worst_gap_fast)} {
        set worst_gap_fast [expr {$gated_fast - $free_fast}]
      }
    }
  }
  figure $phase tap_worst [dict size $taps] [format %.1f $worst_slow] [format %.1f $worst_fast] \
    [format %+.1f $worst_gap_slow] [format %+.1f $worst_gap_fast]

  # cells from the port to each register and sram clock pin
  set depths {}
  foreach record $::register_pins {
    dict incr depths [lindex $record 1],registers
  }
  foreach record $::sram_clock_pins {
    dict incr depths [lindex $record 1],srams
  }
  set levels [lsort -integer -unique [lmap key [dict keys $depths] {lindex [split $key ,] 0}]]
  foreach level $levels {
    set counts {}
    foreach kind {registers srams} {
      lappend counts [expr {[dict exists $depths $level,$kind] ? [dict get $depths $level,$kind] : 0}]
    }
    figure $phase depth $level {*}$counts
  }

  # port-register spread
  foreach clock {clk cfg_clk} {
    set cells [dict values [dict get $::port_registers $clock]]
    set pins {}
    foreach cell $cells {
      if {[clock_of $cell] eq $clock} {
        lappend pins [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"]
      }
    }
    if {[llength $pins] < [dict get $::port_minimum $clock]} {
      stop "only [llength $pins] port registers on $clock"
    }
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
      figure $phase ports $clock $corner [llength $pins] {*}[spread [lmap pin $pins {arrival $pin $property}]]
    }
  }

  # clock cells, wire and wire capacitance
  dict for {clock network} $::networks {
    set nets [dict get $network nets]
    figure $phase clock_cells $clock [dict get $network buffers] [dict get $network gates]
    set capacitance 0.0
    foreach net $nets {
      set value [get_property [get_nets [$net getName]] wire_capacitance]
      if {![string is double -strict $value]} {
        stop "no wire capacitance on [$net getName]"
      }
      set capacitance [expr {$capacitance + $value}]
    }
    figure $phase clock_wire_capacitance $clock [llength $nets] [format %.1f $capacitance]
    if {$phase eq "tree"} {
      set steiner 0.0
      set perimeter 0.0
      foreach net $nets {
        set places [pin_places $net]
        set steiner [expr {$steiner + [steiner_length $places]}]
        set perimeter [expr {$perimeter + [half_perimeter $places]}]
      }
      figure $phase clock_wire $clock [llength $nets] [format %.1f $steiner] steiner
      figure $phase clock_wire $clock [llength $nets] [format %.1f $perimeter] half_perimeter
    } else {
      set wires_name [file rootname $::output_name]_$clock.wires
      report_wire_length -net [lmap net $nets {$net getName}] -global_route -file $wires_name
      set lengths {}
      set wires [open $wires_name]
      foreach line [split [read $wires] "\n"] {
        if {[lindex $line 0] eq "grt:"} {
          dict set lengths [lindex $line 1] [lindex $line 2]
        }
      }
      close $wires
      if {[dict size $lengths] != [llength $nets]} {
        stop "global routes for [dict size $lengths] of [llength $nets] $clock nets"
      }
      figure $phase clock_wire $clock [llength $nets] [format %.1f [tcl::mathop::+ {*}[dict values $lengths]]] \
        global_route
    }
  }
}

# tree stage: placement parasitics, clock wires priced on M5 as the tree stage does
set_wire_rc -clock -layer M5
estimate_parasitics -placement
find_port_registers
report_phase tree

# global route with the routing stage's layer adjustments
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25
global_route -allow_congestion
estimate_parasitics -global_routing
report_phase groute
close $output
