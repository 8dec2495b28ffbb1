set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set library_file $::env(VIEWS)/sdp_top_$corner.lib

set check_name "VIEWS TIMING $corner"
source [file join [file dirname [info script]] views_report.tcl]

# the block's model and the driver that the specification assumes at every input
quietly liberty [list read_liberty $library_file]
set process [dict get {slow SS fast FF} $corner]
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${process}_nldm_220122.lib.gz
set cell [get_lib_cells -quiet sdp_top_$corner/sdp_top]
if {![llength $cell]} {
  stop liberty "$library_file has no cell sdp_top in library sdp_top_$corner"
}
read_verilog $::env(TOP)
quietly link {link_design sdp_views_top}

# pins: the ports of the top, each with its direction, and no other
set missing {}
foreach port [get_ports *] {
  set pin [get_pins -quiet u_block/[get_full_name $port]]
  if {![llength $pin]} {
    lappend missing "[get_full_name $port] (no pin)"
  } elseif {[get_property $pin direction] ne [get_property $port direction]} {
    lappend missing "[get_full_name $port] ([get_property $pin direction])"
  }
}
set pin_count [llength [get_pins u_block/*]]
result pins [expr {![llength $missing] && $pin_count == [llength [get_ports *]]}] \
  "[llength [get_ports *]] ports of the top, $pin_count pins of the model"
foreach text [lrange $missing 0 9] {
  puts "     missing: $text"
}

# arcs of the model by end pin and role
set arcs [dict create]
foreach arc_set [$cell timing_arc_sets] {
  set role [$arc_set role]
  set to [[$arc_set to] name]
  if {[string match "*clock tree path" $role]} {
    dict lappend arcs "$to $role" $to
  } else {
    dict lappend arcs "$to $role" [[$arc_set from] name]
  }
}
proc arc_from {pin role} {
  if {[dict exists $::arcs "$pin $role"]} {
    return [lsort -unique [dict get $::arcs "$pin $role"]]
  }
  return {}
}

# Interfaces from the specification's port budgets. Bits 63:48 of each list entry are not used, so those
# load inputs have no arcs; scan_en and test_mode are held by case analysis in the functional model.
proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set load_data [concat [bits ld_tdata 0 47] [bits ld_tdata 64 111]]
set unused [concat [bits ld_tdata 48 63] [bits ld_tdata 112 127] scan_en test_mode]
set groups [list \
  query clk 400 [concat qry_tvalid [bits qry_tdata 0 63] qry_tlast] qry_tready \
  score clk 450 sc_tready [concat sc_tvalid [bits sc_tdata 0 63]] \
  load clk 500 [concat ld_tvalid $load_data ld_tlast] ld_tready \
  register cfg_clk 1600 [concat cfg_req cfg_write [bits cfg_addr 0 5] [bits cfg_wdata 0 31]] \
    [concat cfg_ack [bits cfg_rdata 0 31]] \
  scan clk 400 [bits scan_in 0 14] [bits scan_out 0 14] \
  scan_cfg cfg_clk 1600 {scan_in[15]} {scan_out[15]}]
set resets {rst_n clk {qry_tready ld_tready sc_tvalid} cfg_rst_n cfg_clk cfg_ack}

# expected arcs: setup and hold on every input, clock to output on every output, each against its own clock
set absent {}
foreach {group clock budget inputs outputs} $groups {
  foreach pin $inputs {
    foreach role {setup hold} {
      if {[arc_from $pin $role] ne $clock} {
        lappend absent "$pin $role from $clock (found: [arc_from $pin $role])"
      }
    }
  }
  foreach pin $outputs {
    if {[arc_from $pin {Reg Clk to Q}] ne $clock} {
      lappend absent "$pin clock to output from $clock (found: [arc_from $pin {Reg Clk to Q}])"
    }
  }
}
foreach {reset clock outputs} $resets {
  if {[arc_from $reset setup] ne $clock} {
    lappend absent "$reset release (setup) against $clock (found: [arc_from $reset setup])"
  }
  foreach pin $outputs {
    if {$reset ni [arc_from $pin combinational]} {
      lappend absent "$reset to $pin combinational"
    }
  }
}
foreach clock {clk cfg_clk} {
  foreach role {{min clock tree path} {max clock tree path}} {
    if {[arc_from $clock $role] ne $clock} {
      lappend absent "$clock $role"
    }
  }
}
set stray {}
foreach pin $unused {
  if {[llength [dict filter $arcs key "$pin *"]]} {
    lappend stray $pin
  }
}
result arcs [expr {![llength $absent]}] \
  "[dict size $arcs] pin and role pairs in the model, [llength $unused] unused or held inputs without arcs"
if {[llength $stray]} {
  puts "     unused or held inputs with arcs: [join $stray]"
}
foreach text [lrange $absent 0 19] {
  puts "     missing arc: $text"
}

# constraints of the top: the specification's clocks, driver and load
# The clocks are propagated, because with ideal clocks the timer takes the model's insertion delay out of its
# clock-to-output and setup arcs.
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1000}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_propagated_clock [get_clocks {clk cfg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# The budgets count from the mean clock arrival at the block's registers. The top's own registers at these
# ports are clocked early at the least arrival at a block register and late at the latest arrival at a block
# register on a port path, both taken from the netlist at this corner. The least is the conservative end for
# input hold and output setup. The model's own least and most insertion are not used: the least can be that
# of an early SRAM, and the most is that of the write-data registers that are clocked late on purpose.
if {[catch {open $::env(ARRIVALS)} table]} {
  stop arrival "no register arrivals of the netlist: $table"
}
set registers [dict create]
foreach line [lrange [split [string trim [read $table]] \n] 1 end] {
  lassign [split $line \t] clock count least mean latest
  dict set registers $clock [list $least $mean $latest]
}
close $table
proc insertion {clock} {
  capture [list report_clock_latency -include_internal_latency -clocks $clock -digits 2] text
  if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) internal clock latency} $text -> early late]} {
    stop insertion "no internal latency of $clock in the model"
  }
  return [list $early $late]
}
foreach {clock period} [list clk $core_period cfg_clk 4000] {
  lassign [insertion $clock] early late
  set insertion_of($clock) [list $early $late]
  if {![dict exists $registers $clock] ||
      ![string is double -strict [lindex [dict get $registers $clock] 0]] ||
      ![string is double -strict [lindex [dict get $registers $clock] 1]] ||
      ![string is double -strict [lindex [dict get $registers $clock] 2]]} {
    stop arrival "no register arrival of $clock in $::env(ARRIVALS)"
  }
  lassign [dict get $registers $clock] least mean latest
  lappend aligned [format "%s %.1f to %.1f ps (mean %.1f)" $clock $least $latest $mean]
  create_clock -name ${clock}_outside -period $period
  set_clock_latency -source -early $least [get_clocks ${clock}_outside]
  set_clock_latency -source -late $latest [get_clocks ${clock}_outside]
}
result arrival 1 "top's registers from the least block register arrival: [join $aligned {, }]"
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_groups -asynchronous -group {clk clk_outside} -group {cfg_clk cfg_clk_outside}

foreach {group clock budget inputs outputs} $groups {
  set outside [get_clocks ${clock}_outside]
  set_input_delay -clock $outside -max $budget [get_ports $inputs]
  set_input_delay -clock $outside -min 0 [get_ports $inputs]
  set_output_delay -clock $outside -max $budget [get_ports $outputs]
  set_output_delay -clock $outside -min 0 [get_ports $outputs]
}

# The resets are asynchronous: an input delay of 40% of their clock's period, and a bound of two periods.
foreach {reset clock outputs} $resets {
  set period [get_property [get_clocks $clock] period]
  set_input_delay -clock [get_clocks ${clock}_outside] -max [expr {0.4 * $period}] [get_ports $reset]
  set_max_delay -ignore_clock_latency -from [get_ports $reset] [expr {2 * $period}]
}
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# figures of one path: slack, and the library margin or the arrival, in ps
proc path_figures {args} {
  set figures {}
  foreach path_end [find_timing_paths {*}$args] {
    if {[$path_end is_unconstrained]} continue
    lappend figures [list [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [$path_end margin]] \
      [sta::time_sta_ui [$path_end data_arrival_time]]]
  }
  return [lindex [lsort -real -index 0 $figures] 0]
}

proc worst {values mode} {
  if {![llength $values]} {
    return ""
  }
  return [lindex [lsort -real {*}[expr {$mode eq "max" ? "-decreasing" : ""}] $values] 0]
}

# port by port, worst of each group
set untimed {}
set rows {}
set pin_rows {}
foreach {group clock budget inputs outputs} $groups {
  set setup_arcs {}; set hold_arcs {}; set setup_slacks {}; set hold_slacks {}
  set late_outputs {}; set early_outputs {}; set output_setup {}; set output_hold {}
  foreach pin $inputs {
    set late [path_figures -from [get_ports $pin] -path_delay max]
    set early [path_figures -from [get_ports $pin] -path_delay min]
    if {![llength $late] || ![llength $early]} {
      lappend untimed "$pin input"
      continue
    }
    lappend setup_slacks [lindex $late 0]
    lappend setup_arcs [lindex $late 1]
    lappend hold_slacks [lindex $early 0]
    lappend hold_arcs [lindex $early 1]
  }
  foreach pin $outputs {
    set late [path_figures -to [get_ports $pin] -from [get_clocks $clock] -path_delay max]
    set early [path_figures -to [get_ports $pin] -from [get_clocks $clock] -path_delay min]
    if {![llength $late] || ![llength $early]} {
      lappend untimed "$pin output"
      continue
    }
    lappend output_setup [lindex $late 0]
    lappend late_outputs [lindex $late 2]
    lappend output_hold [lindex $early 0]
    lappend early_outputs [lindex $early 2]
    lappend pin_rows [list $group $pin [lindex $late 2] [lindex $early 2]]
  }
  lappend rows [list $group $clock $budget [llength $inputs] [worst $setup_arcs max] [worst $hold_arcs max] \
    [worst $setup_slacks min] [worst $hold_slacks min] [llength $outputs] [worst $late_outputs max] \
    [worst $early_outputs min] [worst $output_setup min] [worst $output_hold min]]
}

# resets: release against the clock, and the path to the handshake outputs that each forces low
foreach {reset clock outputs} $resets {
  set release [path_figures -from [get_ports $reset] -to [get_clocks $clock] -path_delay max]
  set forced {}
  set forced_slacks {}
  foreach pin $outputs {
    set late [path_figures -from [get_ports $reset] -to [get_ports $pin] -path_delay max]
    if {![llength $late]} {
      lappend untimed "$reset to $pin"
      continue
    }
    lappend forced [expr {[lindex $late 2] - 0.4 * [get_property [get_clocks $clock] period]}]
    lappend forced_slacks [lindex $late 0]
  }
  if {![llength $release]} {
    lappend untimed "$reset release"
    set release {{} {} {}}
  }
  lappend rows [list $reset $clock [format %.0f [expr {2 * [get_property [get_clocks $clock] period]}]] 1 \
    [lindex $release 1] - [lindex $release 0] - \
    [llength $outputs] [worst $forced max] - [worst $forced_slacks min] -]
}

result timed [expr {![llength $untimed]}] "every pin of every group on a constrained path at the top"
foreach text [lrange $untimed 0 9] {
  puts "     no constrained path: $text"
}

# each output's latest and earliest arrival, for the comparison of the two corners
set pin_table [open [file rootname $::env(OUTPUT)]_outputs.tsv w]
puts $pin_table [join {corner group pin output_late output_early} \t]
foreach row $pin_rows {
  puts $pin_table [join [concat $corner [lrange $row 0 1] [lmap value [lrange $row 2 3] {format %.1f $value}]] \t]
}
close $pin_table

# the table, and a copy for the record
set columns {group clock budget inputs setup_arc hold_arc setup_slack hold_slack outputs output_late
  output_early output_setup_slack output_hold_slack}
set table [open $::env(OUTPUT) w]
puts $table [join [concat corner $columns insertion_early insertion_late] \t]
puts [format "%-9s %-8s %6s %4s %9s %8s %11s %10s %4s %11s %12s %12s %11s" group clock budget in \
  "setup arc" "hold arc" "setup slack" "hold slack" out "output late" "output early" "output setup" \
  "output hold"]
set missed {}
foreach row $rows {
  set shown [lmap value $row { expr {[string is double -strict $value] && ![string is integer $value] ?
    [format %.1f $value] : $value} }]
  puts $table [join [concat $corner $shown $insertion_of([lindex $row 1])] \t]
  puts [format "%-9s %-8s %6s %4s %9s %8s %11s %10s %4s %11s %12s %12s %11s" {*}$shown]
  foreach index {6 7 11 12} {
    set value [lindex $row $index]
    if {[string is double -strict $value] && $value < 0} {
      lappend missed "[lindex $row 0] [lindex $columns $index] $value"
    }
  }
}
close $table
puts [format "insertion in the model: clk %.1f to %.1f ps, cfg_clk %.1f to %.1f ps" {*}$insertion_of(clk) \
  {*}$insertion_of(cfg_clk)]
result budgets [expr {![llength $missed]}] "every group within its budget at the top"
foreach text $missed {
  puts "     over budget: $text ps"
}

finish
