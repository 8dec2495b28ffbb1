source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
set started [clock milliseconds]
set scripts [file join [file dirname [info script]] .. scripts]
proc relative {path} {
  return [string map [list "[pwd]/" ""] $path]
}
proc refuse {text} {
  puts "Error: metal eco: $text"
  exit 1
}

# design rules of a whole layout, in a report of its own
proc count_violations {report} {
  if {![file exists $report]} {
    refuse "no violation report [relative $report]"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
proc check_layout {report} {
  drt::check_drc -output_file $report
  return [count_violations $report]
}

# a layout's design rules alone, for the stage's self-test
if {[info exists ::env(ECO_CHECK_DEF)]} {
  read_def $::env(ECO_CHECK_DEF)
  set violations [check_layout $layout/metal_eco_check.rpt]
  puts "metal eco: $violations violations in [relative $::env(ECO_CHECK_DEF)]"
  exit [expr {$violations > 0}]
}

set start $::env(ECO_START)
set eco_list $::env(ECO_LIST)
read_def $start/final.def
set block [ord::get_db_block]

# cells and pins
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}
proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    refuse "line $::line_number: no instance $name"
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} {
    refuse "line $::line_number: $name is not a logic cell"
  }
  return $inst
}
proc find_pin {path} {
  set cut [string last / $path]
  if {$cut < 1} {
    refuse "line $::line_number: $path is not INSTANCE/PIN"
  }
  set inst [find_instance [string range $path 0 [expr {$cut - 1}]]]
  set pin [$inst findITerm [string range $path [expr {$cut + 1}] end]]
  if {$pin eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
    refuse "line $::line_number: no signal pin $path"
  }
  return $pin
}
proc pin_name {pin} {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# A tie net is driven by the tie cell of a spare cluster. A spare input on a tie net, or open, is free.
proc is_tie_net {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set inst [$pin getInst]
      return [expr {[is_spare $inst] && [output_function $pin] in {0 1}}]
    }
  }
  return 0
}
proc output_function {pin} {
  set cell [sta::find_liberty_cell [[[$pin getInst] getMaster] getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    refuse "line $::line_number: [[[$pin getInst] getMaster] getName] has no timing view"
  }
  return [[$cell find_liberty_port [[$pin getMTerm] getName]] function]
}
proc is_free {pin} {
  set net [$pin getNet]
  return [expr {$net eq "NULL" || ([$pin isInputSignal] && [is_tie_net $net])}]
}

# The function of each output as a truth table over the input pins, so that drive strength and Vt do not count.
# A cell with an output that follows an internal state (a flop or latch) has no table and cannot be taken.
proc truth_table {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    refuse "line $::line_number: [[$inst getMaster] getName] has no timing view"
  }
  set inputs {}
  set outputs {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    switch [sta::liberty_port_direction $port] {
      input {lappend inputs [$port name]}
      output {lappend outputs [$port name] [$port function]}
      power - ground {}
      default {
        $ports finish
        refuse "line $::line_number: [$inst getName] is not a combinational gate"
      }
    }
  }
  $ports finish
  set inputs [lsort $inputs]
  set table [list $inputs]
  foreach {output function} $outputs {
    set expression [string map {+ | * &} $function]
    if {$function eq "" || ![regexp {^[A-Za-z0-9_!&|^() ]+$} $expression]} {
      refuse "line $::line_number: [$inst getName]/$output has no function of its inputs"
    }
    set values {}
    for {set code 0} {$code < (1 << [llength $inputs])} {incr code} {
      set map {}
      foreach input $inputs bit [lrange [split [format %016b $code] ""] end-[expr {[llength $inputs] - 1}] end] {
        lappend map $input $bit
      }
      set term [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {[dict get $map &]}]
      if {[catch {lappend values [expr "([subst $term]) & 1"]}]} {
        refuse "line $::line_number: [$inst getName]/$output has no function of its inputs"
      }
    }
    lappend table $output $values
  }
  return $table
}

# edits: every net whose pins change is touched
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      refuse "line $::line_number: [$net getName] is a supply net"
    }
    if {[$net getSigType] eq "CLOCK"} {
      refuse "line $::line_number: [$net getName] is a clock net, and the tree is not changed by a metal-only ECO"
    }
    dict set ::touched [$net getName] 1
  }
}
proc move_pin {pin net} {
  touch [$pin getNet]
  touch $net
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  if {$net ne "NULL"} {
    $pin connect $net
  }
}

set list_file [open $eco_list]
set line_number 0
set edits 0
while {[gets $list_file text] >= 0} {
  incr line_number
  set text [string trim [regsub {#.*} $text ""]]
  if {$text eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $text]
  switch -- [lindex $words 0] {
    take {
      # take INSTANCE SPARE: the spare's inputs join the instance's input nets pin for pin, and the
      # instance's output net moves to the spare
      if {[llength $words] != 3} {
        refuse "line $line_number: take INSTANCE SPARE"
      }
      set inst [find_instance [lindex $words 1]]
      set spare [find_instance [lindex $words 2]]
      if {![is_spare $spare]} {
        refuse "line $line_number: [$spare getName] is not a spare cell"
      }
      if {[truth_table $inst] ne [truth_table $spare]} {
        refuse "line $line_number: [$spare getName] ([[$spare getMaster] getName]) has another function than\
          [$inst getName] ([[$inst getMaster] getName])"
      }
      foreach pin [$spare getITerms] {
        if {[$pin isInputSignal] || [$pin isOutputSignal]} {
          if {![is_free $pin]} {
            refuse "line $line_number: [pin_name $pin] is in use"
          }
          set from [$inst findITerm [[$pin getMTerm] getName]]
          if {[$from getNet] eq "NULL"} {
            refuse "line $line_number: [pin_name $from] is open"
          }
        }
      }
      foreach pin [$spare getITerms] {
        set from [$inst findITerm [[$pin getMTerm] getName]]
        if {[$pin isInputSignal]} {
          move_pin $pin [$from getNet]
        } elseif {[$pin isOutputSignal]} {
          set net [$from getNet]
          move_pin $from NULL
          move_pin $pin $net
        }
      }
    }
    connect {
      # connect SPARE/PIN NET: a free pin of a spare joins a signal net
      if {[llength $words] != 3} {
        refuse "line $line_number: connect SPARE/PIN NET"
      }
      set pin [find_pin [lindex $words 1]]
      if {![is_spare [$pin getInst]]} {
        refuse "line $line_number: [[$pin getInst] getName] is not a spare cell, and only spare pins are connected"
      }
      if {![is_free $pin]} {
        refuse "line $line_number: [pin_name $pin] is in use"
      }
      set net [$block findNet [lindex $words 2]]
      if {$net eq "NULL"} {
        refuse "line $line_number: no net [lindex $words 2]"
      }
      move_pin $pin $net
    }
    disconnect {
      # disconnect PIN: any pin of a spare, or the output of another cell, whose net then moves to a spare
      if {[llength $words] != 2} {
        refuse "line $line_number: disconnect INSTANCE/PIN"
      }
      set pin [find_pin [lindex $words 1]]
      if {![is_spare [$pin getInst]] && ![$pin isOutputSignal]} {
        refuse "line $line_number: [pin_name $pin] is an input of a cell that is not a spare"
      }
      if {[$pin getNet] eq "NULL"} {
        refuse "line $line_number: [pin_name $pin] is open already"
      }
      move_pin $pin NULL
    }
    net {
      # net NAME: a new net, for wiring between spares
      if {[llength $words] != 2} {
        refuse "line $line_number: net NAME"
      }
      if {[$block findNet [lindex $words 1]] ne "NULL"} {
        refuse "line $line_number: net [lindex $words 1] exists"
      }
      touch [odb::dbNet_create $block [lindex $words 1]]
    }
    default {
      refuse "line $line_number: unknown command [lindex $words 0]"
    }
  }
  incr edits
}
close $list_file
if {$edits == 0} {
  refuse "[relative $eco_list] holds no edit"
}

# Every touched net must end with one driver and a load. A tie net left with its tie cell alone is removed,
# so that the tie output stays open like the other spare outputs.
set line_number end
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      incr drivers
    } elseif {[$pin isInputSignal]} {
      incr loads
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers == 1 && $loads == 0 && [is_tie_net $net]} {
    foreach pin [$net getITerms] {
      $pin disconnect
    }
    odb::dbNet_destroy $net
    continue
  }
  if {$drivers != 1 || $loads == 0} {
    refuse "net $name has $drivers drivers and $loads loads after the edits"
  }
}
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] eq "NULL"} {
        refuse "[pin_name $pin] is left open"
      }
    }
  }
}
set touched_nets [lsort [dict keys $touched]]
set touched_file [open $layout/metal_eco_touched.txt w]
puts $touched_file [join $touched_nets \n]
close $touched_file
puts "metal eco: [llength $touched_nets] nets touched by [relative $eco_list]: $touched_nets"

# the patched layout: new connections, the touched nets without wires
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $layout/metal_eco_patched.def

# Every other net is held as special wiring with its shapes as they are, since the router moves wires of
# routed nets, clock trunks included, whatever their wire type or dont_touch. Only the touched nets are
# then routed, and their wiring alone is spliced into the patched layout.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal eco: $held nets held as special wiring"

set routing_started [clock milliseconds]
set_layers
global_route -verbose -congestion_report_file $layout/metal_eco_congestion.rpt
detailed_route -output_drc $layout/metal_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set routing_seconds [expr {([clock milliseconds] - $routing_started) / 1000.0}]
set violations [expr {max([count_violations $layout/metal_eco_drc.rpt], [detailed_route_num_drvs])}]
write_def $layout/metal_eco_routed.def

# the routed wiring of the touched nets into the patched layout, and the nets whose wiring differs from the start
if {[catch {exec python3 $scripts/def_splice.py $start/final.def $layout/metal_eco_patched.def \
    $layout/metal_eco_routed.def $layout/metal_eco_touched.txt $layout/final.def \
    --report $layout/metal_eco_nets.txt --supplies-last $layout/metal_eco_read.def >@ stdout 2>@ stderr}]} {
  refuse "the splice failed"
}
if {$violations} {
  refuse "$violations violations after detailed route, in [relative $layout/metal_eco_drc.rpt]"
}

# Hand-off from the spliced layout: database, netlist without fill and taps, parasitics. The layout flow makes
# the supply ports after the netlist's, and the abstract lists ports in the database's order, so the layout is
# read from a copy with the supply pins last to keep the start's abstract.
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $layout/metal_eco_read.def
set block [ord::get_db_block]
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    refuse "net $name has no wiring in [relative $layout/final.def]"
  }
}
set final_violations [check_layout $layout/metal_eco_check.rpt]
if {$final_violations} {
  refuse "$final_violations violations in [relative $layout/final.def], in [relative $layout/metal_eco_check.rpt]"
}
set ::clock_tree_built 1
read_constraints
write_db $layout/final.odb
write_verilog -remove_cells {FILLER* TAPCELL*} $layout/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout/final.spef

# timing on the extracted wires at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $layout/final.spef
}
read_sdc $::env(SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 3
  report_checks -path_delay min -corner $corner -format end -group_path_count 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# stage report
set nets_file [open $layout/metal_eco_nets.txt]
set nets_text [string trim [read $nets_file]]
close $nets_file
set summary [open $layout/metal_eco.rpt w]
puts $summary "metal eco [relative $eco_list] on [relative $start/final.def]"
puts $summary $nets_text
puts $summary "nets held as special wiring: $held"
puts $summary "detailed route violations: $violations"
puts $summary "violations in the spliced layout: $final_violations"
puts $summary [format "worst setup slack: %.1f ps, worst hold slack: %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $summary "net $name: removed"
    continue
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [sta::find_pin [pin_name $pin]]
      set slacks {}
      foreach property {slack_max slack_min} {
        set slack [get_property $driver $property]
        lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format "%.1f ps" $slack] : "none"}]
      }
      puts $summary "net $name: driver [pin_name $pin], setup slack [lindex $slacks 0], hold slack [lindex $slacks 1]"
    }
  }
}
puts $summary [format "routing: %.1f s, stage: %.1f s" $routing_seconds \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
close $summary
set summary [open $layout/metal_eco.rpt]
puts [read $summary]
close $summary
