proc stop {text} {
  puts "Error: $text"
  exit 1
}
foreach name {PLATFORM_DIR NETLIST SDC LAYOUT_DIR LANES CLOCK_MAP_OUT CLOCK_MAP_RUN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
source [file join [file dirname [info script]] .. flow setup.tcl]

set output_name $::env(CLOCK_MAP_OUT)
file delete -force $output_name
if {![file exists $layout/place.odb]} {
  stop "no placed database at $layout/place.odb"
}
read_stage place
read_constraints
set block [ord::get_db_block]
set lanes $::env(LANES)

proc plain {name} {
  return [string map {\\ {}} $name]
}

# groups in the order of the table
set groups {}
proc add_group {name} {
  dict set ::groups $name [dict create sinks {} gates {}]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach kind {free-running {small gates} {large gates}} {
    add_group "lane $lane, $kind"
  }
}
foreach name {{loader, large gates} {dispatcher, free-running} {score output, free-running}
              {score output, large gates} {reducer, free-running} {reducer, small gates} {reducer, large gates}
              {register file and port, free-running} {register file and port, small gates}
              {register file and port, large gates} {resets, free-running} {index SRAMs} {value SRAMs}
              {cfg_clk registers}} {
  add_group $name
}
set sram_groups {fakeram_256x64 {index SRAMs} fakeram7_256x32 {value SRAMs}}
set small_gate_registers 24

proc unit_of {name} {
  if {[regexp {^g_lane\[([0-9]+)\]\.u_lane\.} $name -> lane]} {
    return [expr {$lane < $::lanes ? "lane $lane" : "no unit"}]
  }
  foreach {prefix unit} {u_loader loader u_dispatch dispatcher u_score_out {score output} u_reduce reducer
                         u_regs {register file and port} u_cfg_port {register file and port}
                         u_core_reset resets u_cfg_reset resets} {
    if {[string match $prefix.* $name]} {
      return $unit
    }
  }
  return "no unit"
}

set group_of {}
proc join_group {group name {gate ""}} {
  if {![dict exists $::groups $group]} {
    stop "$name belongs to no group of the map (it would be \"$group\")"
  }
  if {$gate ne ""} {
    dict with ::groups $group {
      lappend gates $gate
    }
    return
  }
  if {[dict exists $::group_of $name]} {
    stop "$name is reached twice"
  }
  dict set ::group_of $name $group
}
proc add_sink {group iterm} {
  set name [plain [[$iterm getInst] getName]]
  join_group $group $name
  dict with ::groups $group {
    lappend sinks $iterm
  }
}

# Every register, clock gate and SRAM of the placement is put in one group by its name and its clock pin's net.
# The placement has no clock buffers yet, so any other cell on a clock net stops the map.
set clock_net [[$block findBTerm clk] getNet]
set config_net [[$block findBTerm cfg_clk] getNet]
set registers {}
set register_insts {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] ni $sram_masters} {
    dict set registers [plain [get_full_name $cell]] 1
  }
}
foreach net [list $clock_net $config_net] {
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && ![dict exists $registers [plain [$inst getName]]] &&
        ![string match ICG* [[$inst getMaster] getName]]} {
      stop "[plain [$inst getName]] ([[$inst getMaster] getName]) on [$net getName] is neither a register nor a clock gate"
    }
  }
}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    if {![dict exists $sram_groups $master]} {
      stop "macro $name ($master) belongs to no group"
    }
    set pin [$inst findITerm clk]
    set driver [expr {[$pin getNet] eq "NULL" ? "NULL" : [[$pin getNet] getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]] ||
        [[[$driver getInst] findITerm CLK] getNet] ne $clock_net} {
      stop "the clock pin of $name is not behind a clock gate on clk, so it belongs to no group"
    }
    add_sink [dict get $sram_groups $master] $pin
    join_group [dict get $sram_groups $master] $name [$driver getInst]
  } elseif {[string match ICG* $master]} {
    if {[[$inst findITerm CLK] getNet] ne $clock_net} {
      stop "clock gate $name is not fed by clk, so it belongs to no group"
    }
    if {[[$inst findITerm GCLK] getNet] eq "NULL"} {
      stop "clock gate $name drives nothing"
    }
    set loads [lmap pin [[[$inst findITerm GCLK] getNet] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      continue
    }
    set unit [unit_of $name]
    set kind [expr {[llength $loads] <= $small_gate_registers ? "small gates" : "large gates"}]
    join_group "$unit, $kind" $name $inst
    foreach pin $loads {
      set register [plain [[$pin getInst] getName]]
      if {![dict exists $registers $register]} {
        stop "$register below clock gate $name is not a register"
      }
      if {[unit_of $register] ne $unit} {
        stop "clock gate $name of unit \"$unit\" clocks $register of another unit"
      }
      add_sink "$unit, $kind" $pin
    }
  } elseif {[dict exists $registers $name]} {
    dict set register_insts $name $inst
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
      stop "register $name has no CLK pin"
    }
    if {[$pin getNet] eq $clock_net} {
      add_sink "[unit_of $name], free-running" $pin
    } elseif {[$pin getNet] eq $config_net} {
      add_sink {cfg_clk registers} $pin
    }
  }
}
dict for {name _} $registers {
  if {![dict exists $register_insts $name]} {
    stop "register $name is not in the layout"
  }
  if {![dict exists $group_of $name]} {
    set pin [[dict get $register_insts $name] findITerm CLK]
    set net [expr {$pin eq "NULL" || [$pin getNet] eq "NULL" ? "no net" : "net [[$pin getNet] getName]"}]
    stop "register $name, clock pin on $net, belongs to no group"
  }
}
dict for {name group} $groups {
  if {![llength [dict get $group sinks]]} {
    stop "group \"$name\" is empty"
  }
}

# The table must add up to the timer's own count of sinks and gates on each clock.
set clock_sinks 0
set clock_gates 0
dict for {name group} $groups {
  if {$name ne {cfg_clk registers}} {
    incr clock_sinks [llength [dict get $group sinks]]
    incr clock_gates [llength [dict get $group gates]]
  }
}
set timer_sinks [llength [all_registers -clock clk -clock_pins]]
set timer_config_sinks [llength [all_registers -clock cfg_clk -clock_pins]]
set timer_gates 0
foreach pin [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ ICG*"] -filter "name == CLK"] {
  incr timer_gates [expr {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]}]
}
set config_sinks [llength [dict get $groups {cfg_clk registers} sinks]]
if {$clock_sinks != $timer_sinks || $clock_gates != $timer_gates || $config_sinks != $timer_config_sinks} {
  stop "the map holds $clock_sinks sinks and $clock_gates gates of clk and $config_sinks sinks of cfg_clk, the timer\
    counts $timer_sinks, $timer_gates and $timer_config_sinks"
}

# port registers, as the clock-arrival check finds them, a path from port to port left out
set port_registers {clk {} cfg_clk {}}
foreach path [find_timing_paths -from [get_ports {qry_* ld_* sc_tready}] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  if {[llength $cell] && [get_full_name $cell] ne ""} {
    dict set port_registers clk [plain [get_full_name $cell]] 1
  }
}
foreach path [find_timing_paths -to [get_ports {qry_tready ld_tready sc_tvalid sc_tdata*}] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path startpoint]]
  if {[llength $cell] && [get_full_name $cell] ne ""} {
    dict set port_registers clk [plain [get_full_name $cell]] 1
  }
}
foreach pin [get_fanout -from [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}] -endpoints_only -flat] {
  set cell [get_property $pin instance]
  if {[llength $cell] && [get_full_name $cell] ne ""} {
    dict set port_registers cfg_clk [plain [get_full_name $cell]] 1
  }
}
foreach pin [concat [get_fanin -to [get_ports {cfg_ack cfg_rdata*}] -startpoints_only -flat] \
               [get_fanout -from [get_ports {scan_in[15]}] -endpoints_only -flat]] {
  if {[get_property $pin is_clock] || [get_property $pin name] eq "SI"} {
    dict set port_registers cfg_clk [plain [get_full_name [get_property $pin instance]]] 1
  }
}
proc port_register {clock name} {
  return [dict exists $::port_registers $clock $name]
}
set counted {clk 0 cfg_clk 0}
dict for {name group} $groups {
  set clock [expr {$name eq {cfg_clk registers} ? "cfg_clk" : "clk"}]
  foreach pin [dict get $group sinks] {
    dict incr counted $clock [port_register $clock [plain [[$pin getInst] getName]]]
  }
}
set port_minimum [dict create clk 100 cfg_clk [llength [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}]]]
dict for {clock count} $counted {
  if {$count < [dict get $port_minimum $clock]} {
    stop "only $count port registers on $clock"
  }
}
if {[dict get $counted clk] != [dict size [dict get $port_registers clk]]} {
  stop "[dict get $counted clk] of [dict size [dict get $port_registers clk]] port registers of clk lie in the map's clk groups"
}

# places in um, and each clock pin's rise capacitance at SS from the slow corner's Liberty
proc place_of {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set slow_libraries [lmap library [get_libs *] {
  expr {[string match *_SS_* [file tail [get_property $library filename]]] ||
        [get_name $library] in $sram_masters ? [get_name $library] : [continue]}
}]
set capacitances {}
proc capacitance {iterm} {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $::capacitances $key]} {
    set value ""
    foreach library $::slow_libraries {
      set pins [get_lib_pins -quiet $library/$key]
      if {[llength $pins]} {
        set value [get_property [lindex $pins 0] capacitance]
        break
      }
    }
    if {![string is double -strict $value]} {
      stop "no capacitance at SS for $key"
    }
    dict set ::capacitances $key $value
  }
  return [dict get $::capacitances $key]
}

# The wire is estimated as the rectilinear spanning tree over the pins (Prim's method). A Steiner tree is
# shorter by about a tenth on such spreads and never by more than a third, so the figure errs high.
set wire_capacitance 0.17
proc tree_length {places} {
  set count [llength $places]
  if {$count < 2} {
    return 0.0
  }
  set distances [lrepeat $count Inf]
  set joined [lrepeat $count 0]
  set next 0
  set length 0.0
  for {set step 1} {$step < $count} {incr step} {
    lset joined $next 1
    lassign [lindex $places $next] x y
    set best ""
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $joined $index]} {
        continue
      }
      lassign [lindex $places $index] px py
      set distance [expr {min([lindex $distances $index], abs($px - $x) + abs($py - $y))}]
      lset distances $index $distance
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    set length [expr {$length + $best}]
    set next $nearest
  }
  return $length
}
proc net_load {iterms {driver ""}} {
  set load 0.0
  set places [expr {$driver eq "" ? {} : [list [place_of $driver]]}]
  foreach iterm $iterms {
    set load [expr {$load + [capacitance $iterm]}]
    lappend places [place_of $iterm]
  }
  return [expr {$load + $::wire_capacitance * [tree_length $places]}]
}

# quarters about the mean place of the registers of clk
set register_places {}
dict for {name group} $groups {
  if {$name ni [concat [dict values $sram_groups] {{cfg_clk registers}}]} {
    lappend register_places {*}[lmap pin [dict get $group sinks] {place_of $pin}]
  }
}
proc mean_place {places} {
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}
lassign [mean_place $register_places] middle_x middle_y
proc quarter {places} {
  set counts {}
  foreach place $places {
    lassign $place x y
    dict incr counts "[expr {$y < $::middle_y ? "south" : "north"}]-[expr {$x < $::middle_x ? "west" : "east"}]"
  }
  set best [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 1]
  return [shares $counts [expr {2 * $best <= [llength $places] ? 2 : 1}]]
}

# Partners are the registers, SRAMs and ports at the other end of a group's data paths, scan paths left out.
proc partner_unit {pin} {
  if {[catch {get_property $pin instance} cell] || ![llength $cell] || [get_full_name $cell] eq ""} {
    return [list "port [get_full_name $pin]" ports]
  }
  return [list [plain [get_full_name $cell]] [unit_of [plain [get_full_name $cell]]]]
}
proc partners {iterms} {
  set cells [get_cells [lmap pin $iterms {[$pin getInst] getName}]]
  set found {}
  foreach pin [get_fanin -to [get_pins -of_objects $cells -filter "name == D"] -startpoints_only] {
    dict set found {*}[partner_unit $pin]
  }
  foreach pin [get_fanout -from [get_pins -of_objects $cells -filter "direction == output"] -endpoints_only] {
    if {[get_property $pin name] ni {SI SE}} {
      dict set found {*}[partner_unit $pin]
    }
  }
  set units {}
  foreach unit [dict values $found] {
    dict incr units $unit
  }
  return "with partners: [shares $units 3]"
}

# the largest shares of a count by name, as whole percentages
proc shares {counts limit} {
  set total [::tcl::mathop::+ {*}[dict values $counts]]
  set shares {}
  foreach {name count} [lsort -integer -decreasing -stride 2 -index 1 $counts] {
    set share [expr {round(100.0 * $count / $total)}]
    if {$share == 0 || [llength $shares] == $limit} {
      break
    }
    lappend shares "$name $share%"
  }
  return [join $shares {, }]
}

# the lanes' write-data registers, clocked late for the index SRAMs' write data
proc write_data {name} {
  return [regexp {u_lane\.load_(index|address|active|value)\[?} $name]
}

# each SRAM's loop and read registers, the write-data registers left out, by the group they lie in
set sram_windows {{index SRAMs} "-14.4 to +11.9 ps from the mean of its %s loop and read registers at SS"
                  {value SRAMs} "30.4 to 61.5 ps before the mean of its %s lane registers at SS"}
proc lane_registers {iterm} {
  set cell [get_cells [[$iterm getInst] getName]]
  set names {}
  foreach pin [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only] {
    if {[get_property $pin is_clock]} {
      dict set names [plain [get_full_name [get_property $pin instance]]] 1
    }
  }
  foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only] {
    if {[get_property $pin name] ni {SI SE}} {
      dict set names [plain [get_full_name [get_property $pin instance]]] 1
    }
  }
  return [lmap name [dict keys $names] {
    expr {[dict exists $::registers $name] && ![write_data $name] ? $name : [continue]}
  }]
}
proc sram_need {group iterms} {
  set counts {}
  set kinds {}
  foreach iterm $iterms {
    set names [lane_registers $iterm]
    if {![llength $names]} {
      stop "no lane registers at [plain [[$iterm getInst] getName]]"
    }
    lappend counts [llength $names]
    foreach name $names {
      dict incr kinds [string trim [lindex [split [dict get $::group_of $name] ,] 1]]
    }
  }
  set least [tcl::mathfunc::min {*}$counts]
  set most [tcl::mathfunc::max {*}$counts]
  return "[format [dict get $::sram_windows $group] [expr {$least == $most ? $least : "$least to $most"}]]\
    ([shares $kinds 3])"
}

proc thousands {count} {
  return [regsub -all {\d(?=(\d{3})+$)} $count {&,}]
}
proc registers {count kind} {
  return "[thousands $count] $kind [expr {$count == 1 ? "register" : "registers"}]"
}

# one row a group
set rows {}
dict for {name group} $groups {
  set sinks [dict get $group sinks]
  set gates [dict get $group gates]
  set clock [expr {$name eq {cfg_clk registers} ? "cfg_clk" : "clk"}]
  set places [lmap pin $sinks {place_of $pin}]
  lassign [mean_place $places] x y
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set box [format "x %.0f-%.0f, y %.0f-%.0f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]

  # loads on the group's driver and below its largest gate
  set largest 0.0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set loads [lmap pin [[$output getNet] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    set largest [expr {max($largest, [net_load $loads $output])}]
  }
  if {[dict exists $sram_windows $name]} {
    set driver_load [format "%.1f each" [net_load [list [[lindex $gates 0] findITerm CLK]]]]
  } elseif {[llength $gates]} {
    set driver_load [format %.1f [net_load [lmap gate $gates {$gate findITerm CLK}]]]
  } else {
    set driver_load [format %.1f [net_load $sinks]]
  }

  # arrival needed
  set ports 0
  set late 0
  set late_ports 0
  foreach pin $sinks {
    set register [plain [[$pin getInst] getName]]
    set port [port_register $clock $register]
    incr ports $port
    if {[write_data $register]} {
      incr late
      incr late_ports $port
    }
  }
  if {[dict exists $sram_windows $name]} {
    set need [sram_need $name $sinks]
  } else {
    set need {}
    set mean [expr {$clock eq "clk" ? "the port mean" : "the mean of cfg_clk's port registers"}]
    if {$ports > $late_ports} {
      lappend need "[registers [expr {$ports - $late_ports}] port] at $mean, within 30 ps"
    }
    if {$late} {
      lappend need "[registers $late write-data] late, within the port-register skew (30 ps after the port mean)"
    }
    if {[llength $sinks] > $ports - $late_ports + $late} {
      lappend need [expr {[llength $need] ? "the rest [partners $sinks]" : [partners $sinks]}]
    }
    set need [join $need {; }]
  }
  lappend rows [list $name [thousands [llength $sinks]] $ports [llength $gates] [format "%.1f, %.1f" $x $y] $box \
    [quarter $places] $driver_load [expr {[llength $gates] ? [format %.1f $largest] : "none"}] $need]
  puts [join [lindex $rows end] " | "]
}

# the table
file mkdir [file dirname $output_name]
set output [open $output_name w]
puts $output ".. generated by scripts/clock_map.tcl from $::env(CLOCK_MAP_RUN); do not edit"
puts $output ""
puts $output ".. list-table:: Sinks of ``clk`` and ``cfg_clk`` by unit and place before the clock tree, $::env(CLOCK_MAP_RUN)"
puts $output "   :header-rows: 1"
puts $output ""
foreach row [concat [list {group sinks {port registers} gates {mean x, y (um)} {box x, y (um)} quarter
                           {driver load at SS (fF)} {largest gate's load at SS (fF)} {arrival needed}}] $rows] {
  set mark "*"
  foreach cell $row {
    puts $output "   $mark - $cell"
    set mark " "
  }
}
set core [$block getCoreArea]
set sram_pins [expr {[llength [dict get $groups {index SRAMs} sinks]] + [llength [dict get $groups {value SRAMs} sinks]]}]
puts $output ""
puts $output [format "The groups of ``clk`` hold %s registers and %d SRAM clock pins behind %d clock gates, the\
timer's count of the clock's sinks, and ``cfg_clk`` clocks %d registers. A unit's registers are those of its\
instance (``g_lane\[N\].u_lane``, ``u_loader``, ``u_dispatch``, ``u_score_out``, ``u_reduce``, ``u_regs``\
with ``u_cfg_port``, and ``u_core_reset`` for the resets), with the SRAMs and their own clock gates apart.\
Free-running registers have their clock pin on ``clk`` itself, small gates drive at most %d registers and\
large gates more. Port registers are the first register of each data input and the last of each output, as\
the clock-arrival check finds them. The write-data registers are the lanes' ``load_index``,\
``load_address``, ``load_active`` and ``load_value``." \
  [thousands [expr {$clock_sinks - $sram_pins}]] $sram_pins $clock_gates $config_sinks $small_gate_registers]
puts $output ""
puts $output [format "Places are in um, in a core of %.1f to %.1f by %.1f to %.1f. The quarter is the one that\
holds most of a group's sinks, about the mean place of the registers of ``clk`` (%.1f, %.1f), with its\
share. The SRAM windows are those of the specification, section SRAM clock windows, against the mean of\
each SRAM's lane registers. Loads are the clock pins' rise capacitance at SS from the Liberty views, of\
the registers for a free-running group and of the gates for a gated one, plus %.2f fF per um of wire over a\
rectilinear spanning tree of the pins, which a Steiner tree shortens by about a tenth. A gate's load counts\
its registers' clock pins and the wire from the gate to them. The SRAM rows give the figures of one SRAM,\
since each is fed from its own lane. Gates have the sizes and places of the placement, before the tree\
stage sizes them and moves each SRAM's gate beside its clock pin." \
  [microns [$core xMin]] [microns [$core xMax]] [microns [$core yMin]] [microns [$core yMax]] $middle_x $middle_y \
  $wire_capacitance]
close $output
puts "clock map: [dict size $groups] groups, $clock_sinks sinks and $clock_gates gates of clk, $config_sinks sinks\
  of cfg_clk, written to $output_name"
