set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT)
source $::env(TARGETS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master [dict keys $sram_orientations] {
  read_lef $platform/lef/$master.lef
}
read_def $layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# Items listed in the pending list as floorplan-ITEM are reported and not counted as failures. A listed item
# that passes fails, so that its row is dropped.
set listed {}
if {[catch {open $::env(PENDING)} pending_file]} {
  puts "Error: no pending list: $pending_file"
  exit 1
}
foreach line [split [read $pending_file] \n] {
  if {[regexp {^floorplan-(\S+)\s} $line -> item]} {
    lappend listed $item
  }
}
close $pending_file

set failures {}
proc result {item ok text} {
  set is_listed [expr {$item in $::listed}]
  if {$is_listed && !$ok} {
    puts [format "%-4s %-12s %s (listed as pending)" LIST $item $text]
    return
  }
  if {$is_listed} {
    set ok 0
    append text " (listed as pending, but met)"
  }
  puts [format "%-4s %-12s %s" [expr {$ok ? "ok" : "FAIL"}] $item $text]
  if {!$ok} {
    lappend ::failures $item
  }
}

proc microns {value} {
  return [expr {double($value) / $::units}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# outline
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {$core_width / $core_height}]
result aspect [expr {abs($aspect / $core_aspect - 1.0) <= $core_aspect_tolerance}] \
  [format "core %.3f x %.3f um, aspect %.4f, target %.2f within %.0f%%" $core_width $core_height $aspect \
    $core_aspect [expr {100 * $core_aspect_tolerance}]]

# utilization now: cells and taps, fill left out, and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  } elseif {![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + [area $master]}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization <= 1.0}] \
  [format "%.1f%% of the core: cells and taps %.1f um2, macros %.1f um2 (fill left out)" \
    [expr {100 * $utilization}] $cell_area $macro_area]

# utilization at the start: the synthesized netlist over this core
set netlist_file [open $::env(NETLIST)]
set text [read $netlist_file]
close $netlist_file
set start_area 0.0
set unknown {}
foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(} $text] {
  if {$master in {module}} {
    continue
  }
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    dict incr unknown $master
    continue
  }
  set start_area [expr {$start_area + [area $found]}]
}
set start [expr {$start_area / $core_area}]
result start [expr {![dict size $unknown] && $start_area > 0 && abs($start - $start_utilization) <= $start_utilization_tolerance}] \
  [format "synthesized netlist %.1f um2 is %.2f%% of the core, target %.0f%% within %.1f%%%s" $start_area \
    [expr {100 * $start}] [expr {100 * $start_utilization}] [expr {100 * $start_utilization_tolerance}] \
    [expr {[dict size $unknown] ? ", unknown cells: [dict keys $unknown]" : ""}]]

# Spares: clusters of the generated mix, gate inputs and flop data on the cluster's tie cell, outputs open,
# fixed in place, and every row site within reach of a cluster. The start counts them on top of the netlist.
source $::env(FLOW_DIR)/spare_mix.tcl
set clusters {}
set spare_area 0.0
set other_cells 0
set spare_faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![regexp {^spare_([0-9]+)_} $name -> index]} {
    if {![$master isBlock] && ![regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      incr other_cells
    }
    continue
  }
  set spare_area [expr {$spare_area + [area $master]}]
  dict lappend clusters $index $inst
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend spare_faults "$name not fixed"
  }
}
set mix [dict create]
foreach {name count} $spare_mix {
  dict set mix $name $count
}
dict set mix TIELOx1_ASAP7_75t_R 1
set reach_points {}
dict for {index cells} $clusters {
  set found [dict create]
  set tie_net ""
  foreach inst $cells {
    dict incr found [[$inst getMaster] getName]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      set tie_net [[$inst findITerm L] getNet]
    }
  }
  if {[lsort -stride 2 [dict get $found]] ne [lsort -stride 2 [dict get $mix]]} {
    lappend spare_faults "cluster $index holds [dict get $found]"
  }
  set x 0.0
  set y 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $cells]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $cells]}]
    set master [[$inst getMaster] getName]
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      set pin_name [[$pin getMTerm] getName]
      if {[$pin getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$pin isOutputSignal] && ![string match TIE* $master] && $net ne "NULL" && \
          [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![string match SDFH* $master]} {
        lappend spare_faults "[$inst getName]/$pin_name drives [$net getName]"
      }
      if {[$pin isInputSignal] && $pin_name ni {CLK SE SI} && ($tie_net eq "" || $net ne $tie_net)} {
        lappend spare_faults "[$inst getName]/$pin_name is not on its cluster's tie"
      }
      if {[$pin isInputSignal] && $pin_name in {CLK SE SI} && ($net eq "NULL" || $net eq $tie_net)} {
        lappend spare_faults "[$inst getName]/$pin_name is open or tied"
      }
    }
  }
  lappend reach_points [list $x $y]
}
set farthest 0.0
set farthest_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  for {set x [$box xMin]} {$x <= [$box xMax] + $units / 2} {incr x $units} {
    set x [expr {min($x, [$box xMax])}]
    set near ""
    foreach point $reach_points {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$near eq "" || $distance < $near} {
        set near $distance
      }
    }
    if {$near eq "" || [microns $near] > $farthest} {
      set farthest [expr {$near eq "" ? 1e9 : [microns $near]}]
      set farthest_at [format "%.3f %.3f" [microns $x] [microns $y]]
    }
  }
}
set tree_built 0
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf_|clock_root)} [$inst getName]]} {
    set tree_built 1
    break
  }
}
set spare_count [llength [join [dict values $clusters]]]
set share [expr {$other_cells ? double($spare_count) / $other_cells : 0.0}]
if {!$tree_built && ![dict size $clusters]} {
  puts "skip spares       the spares are placed with the clock tree, after this layout's stage"
  puts "skip start_spares the spares are placed with the clock tree, after this layout's stage"
} else {
  result spares [expr {[dict size $clusters] && ![llength $spare_faults] && $share >= $spare_share_min && \
      $farthest <= $spare_reach_um}] \
    [format "%d clusters, %d cells (%.2f%% of %d, at least %.1f%%), %.1f um2; farthest row site %.1f um from a cluster at %s, reach %.0f um%s" \
      [dict size $clusters] $spare_count [expr {100 * $share}] $other_cells [expr {100 * $spare_share_min}] $spare_area \
      $farthest $farthest_at $spare_reach_um [expr {[llength $spare_faults] ? ": [join [lrange $spare_faults 0 5] {, }]" : ""}]]
  set start_spares [expr {($start_area + $spare_area) / $core_area}]
  result start_spares [expr {$start_area > 0 && $spare_area > 0 && \
      abs($start_spares - $start_utilization) <= $start_utilization_tolerance}] \
    [format "synthesized netlist and spares %.1f um2 are %.2f%% of the core, target %.0f%% within %.1f%%" \
      [expr {$start_area + $spare_area}] [expr {100 * $start_spares}] [expr {100 * $start_utilization}] \
      [expr {100 * $start_utilization_tolerance}]]
}

# pins: the edge each one touches, against the first pattern that matches its name
set die [$block getDieArea]
set wrong {}
set sides {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain [$port getName]]
  set want ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  set box [$port getBBox]
  set at {}
  if {[$box xMin] <= [$die xMin]} {lappend at west}
  if {[$box xMax] >= [$die xMax]} {lappend at east}
  if {[$box yMin] <= [$die yMin]} {lappend at south}
  if {[$box yMax] >= [$die yMax]} {lappend at north}
  dict incr sides "[join $at /]"
  if {$want eq "" || $want ni $at} {
    lappend wrong "$name on [expr {[llength $at] ? [join $at /] : {no edge}}], wants [expr {$want eq {} ? {no side given} : $want}]"
  }
}
result pins [expr {![llength $wrong]}] "sides [lsort -stride 2 $sides]; [llength $wrong] misplaced[expr {[llength $wrong] ? ": [join [lrange $wrong 0 9] {, }]" : ""}]"

# srams: masters, orientations, lanes from west to east, one row flush with the west, north and east edges
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set srams [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
set expected {}
for {set lane 0} {$lane < $sram_lanes} {incr lane} {
  foreach master $sram_slice {
    lappend expected [list $lane $master]
  }
}
set found [lmap inst $srams {
  regexp {g_lane\[([0-9]+)\]} [plain [$inst getName]] -> lane
  list [expr {[info exists lane] ? $lane : "?"}] [[$inst getMaster] getName]
}]
result sram_order [expr {$found eq $expected}] "west to east: [join [lmap pair $found {join $pair :}] { }]"

set turned {}
foreach inst $srams {
  set master [[$inst getMaster] getName]
  if {[$inst getOrient] ne [dict get $sram_orientations $master]} {
    lappend turned "[plain [$inst getName]] [$inst getOrient]"
  }
}
result sram_orient [expr {![llength $turned]}] \
  "[join [lmap {master orient} $sram_orientations {format "%s %s" $master $orient}] {, }]; [llength $turned] wrong[expr {[llength $turned] ? ": [join $turned {, }]" : ""}]"

set tolerance [expr {round($flush_tolerance_um * $units)}]
set row_faults {}
if {[llength $srams]} {
  set first [[lindex $srams 0] getBBox]
  set last [[lindex $srams end] getBBox]
  if {abs([$first xMin] - [$core xMin]) > $tolerance} {
    lappend row_faults [format "west end %.3f um from the core edge" [microns [expr {[$first xMin] - [$core xMin]}]]]
  }
  if {abs([$core xMax] - [$last xMax]) > $tolerance} {
    lappend row_faults [format "east end %.3f um from the core edge" [microns [expr {[$core xMax] - [$last xMax]}]]]
  }
  set previous ""
  foreach inst $srams {
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] > $tolerance} {
      lappend row_faults [format "%s top %.3f um below the core edge" [plain [$inst getName]] [microns [expr {[$core yMax] - [$box yMax]}]]]
    }
    if {$previous ne "" && [$box xMin] < [$previous xMax]} {
      lappend row_faults "[plain [$inst getName]] overlaps its west neighbour"
    }
    set previous $box
  }
  # slices abut, the value sram of one lane against the index sram of the next
  for {set k 1} {$k + 1 < [llength $srams]} {incr k 2} {
    set west [[lindex $srams $k] getBBox]
    set east [[lindex $srams [expr {$k + 1}]] getBBox]
    if {abs([$east xMin] - [$west xMax]) > $tolerance} {
      lappend row_faults [format "slices %d and %d %.3f um apart" [expr {$k / 2}] [expr {$k / 2 + 1}] [microns [expr {[$east xMin] - [$west xMax]}]]]
    }
  }
} else {
  lappend row_faults "no srams"
}
result sram_row [expr {![llength $row_faults]}] \
  "[llength $srams] srams along the north edge within [format %.3f $flush_tolerance_um] um[expr {[llength $row_faults] ? ": [join $row_faults {, }]" : ""}]"

# keep-out around each sram: no row and no cell inside its halo
set halo [expr {round($sram_halo_um * $units)}]
set intruders {}
set zones [lmap inst $srams {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [plain [$inst getName]]
}]
proc inside {box zones} {
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return $name
    }
  }
  return ""
}
foreach row [$block getRows] {
  set zone [inside [$row getBBox] $zones]
  if {$zone ne ""} {
    lappend intruders "row [$row getName] at $zone"
  }
}
set cells_inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set zone [inside [$inst getBBox] $zones]
  if {$zone ne ""} {
    incr cells_inside
    if {[llength $intruders] < 10} {
      lappend intruders "[plain [$inst getName]] at $zone"
    }
  }
}
result halo [expr {![llength $intruders]}] \
  "[format %.2f $sram_halo_um] um around each sram: $cells_inside cells inside[expr {[llength $intruders] ? ": [join [lrange $intruders 0 9] {, }]" : ""}]"

# scan chains: walked back from each scan output through the SI pins, buffers and inverters
proc driver_of {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  return [$net getFirstOutput]
}

proc input_port {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [plain [$port getName]]
    }
  }
  return ""
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
set clock_roots {}
proc clock_root {net} {
  set start $net
  set visited {}
  while {$net ne "NULL"} {
    if {[dict exists $::clock_roots $net]} {
      set root [dict get $::clock_roots $net]
      break
    }
    lappend visited $net
    set root [input_port $net]
    if {$root ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set root ""
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set root ""
      break
    }
  }
  if {$net eq "NULL"} {
    set root ""
  }
  foreach seen $visited {
    dict set ::clock_roots $seen $root
  }
  return $root
}

# the net behind buffers and inverters
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    dict set flops $inst [clock_root [[$inst findITerm CLK] getNet]]
  }
}

# reset synchronizer stages, found from the reset ports
set reset_stages {}
set stage_faults {}
foreach port_name $reset_ports {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend stage_faults "no port $port_name"
    continue
  }
  set nets [list [$port getNet]]
  set depth 0
  while {1} {
    set next {}
    dict for {inst root} $flops {
      set data [$inst findITerm D]
      if {$data ne "NULL" && [$data getNet] ne "NULL" && [source_net [$data getNet]] in $nets && ![dict exists $reset_stages $inst]} {
        dict set reset_stages $inst $port_name
        lappend next [[$inst findITerm QN] getNet]
      }
    }
    if {![llength $next]} {
      break
    }
    incr depth
    set nets $next
  }
  if {$depth != $reset_sync_stages} {
    lappend stage_faults "$port_name passes $depth stages"
  }
}
foreach inst [dict keys $reset_stages] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend stage_faults "[plain [$inst getName]] is a scan flop"
  }
}
result reset_sync [expr {![llength $stage_faults]}] \
  "[dict size $reset_stages] synchronizer flops, $reset_sync_stages stages for each of $reset_ports[expr {[llength $stage_faults] ? ": [join $stage_faults {, }]" : ""}]"

# a synchronizer's first stage samples a flop of another clock
proc first_stage {inst} {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return 0
  }
  set driver [driver_of [source_net [$data getNet]]]
  if {$driver eq "NULL" || ![dict exists $::flops [$driver getInst]]} {
    return 0
  }
  return [expr {[dict get $::flops [$driver getInst]] ne [dict get $::flops $inst]}]
}

set first_stages 0
dict for {inst clock} $flops {
  incr first_stages [first_stage $inst]
}

set chain_count [llength [lsearch -all [lmap port [$block getBTerms] {plain [$port getName]}] {scan_out\[*\]}]]
set on_chain {}
set chain_faults {}
set by_clock {}
for {set i 0} {$i < $chain_count} {incr i} {
  set net [[$block findBTerm "scan_out\[$i\]"] getNet]
  set members {}
  set stop ""
  while {1} {
    if {$net eq "NULL"} {
      set stop "an open net"
      break
    }
    set port [input_port $net]
    if {$port eq "scan_in\[$i\]"} {
      break
    } elseif {$port ne ""} {
      set stop "port $port"
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set stop "net [plain [$net getName]] with no driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      if {$inst in $members} {
        set stop "a loop at [plain [$inst getName]]"
        break
      }
      lappend members $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set stop "$master [plain [$inst getName]]"
      break
    }
  }
  set clocks [lsort -unique [lmap inst $members {dict get $flops $inst}]]
  if {$stop ne ""} {
    lappend chain_faults "chain $i stops at $stop after [llength $members] flops"
  } elseif {![llength $members]} {
    lappend chain_faults "chain $i is empty"
  }
  if {[llength $clocks] > 1} {
    lappend chain_faults "chain $i mixes clocks $clocks"
  }
  if {[llength $members] && [first_stage [lindex $members 0]]} {
    lappend chain_faults "chain $i ends on the synchronizer stage [plain [[lindex $members 0] getName]]"
  }
  foreach inst $members {
    dict incr on_chain $inst
  }
  dict lappend by_clock [join $clocks /] [llength $members]
  puts [format "     scan chain %2d: %-8s %5d flops" $i [join $clocks /] [llength $members]]
}
dict for {clock lengths} $by_clock {
  set want [expr {[dict exists $scan_chains $clock] ? [dict get $scan_chains $clock] : 0}]
  if {[llength $lengths] != $want} {
    lappend chain_faults "[llength $lengths] chains on '$clock', $want wanted"
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$shortest == 0 || $longest > (1.0 + $scan_length_spread) * $shortest} {
    lappend chain_faults "chains on '$clock' from $shortest to $longest flops"
  }
}
dict for {clock want} $scan_chains {
  if {![dict exists $by_clock $clock]} {
    lappend chain_faults "no chain on $clock, $want wanted"
  }
}
set missing 0
set repeated 0
dict for {inst clock} $flops {
  set count [expr {[dict exists $on_chain $inst] ? [dict get $on_chain $inst] : 0}]
  if {[dict exists $reset_stages $inst]} {
    if {$count} {
      lappend chain_faults "synchronizer flop [plain [$inst getName]] is on a chain"
    }
  } elseif {$count == 0} {
    incr missing
    if {$missing <= 5} {
      lappend chain_faults "[plain [$inst getName]] is on no chain"
    }
  } elseif {$count > 1} {
    incr repeated
    lappend chain_faults "[plain [$inst getName]] is on $count chains"
  }
}
result scan [expr {![llength $chain_faults]}] \
  "[dict size $on_chain] of [dict size $flops] flops on $chain_count chains ([join [lmap {clock lengths} $by_clock {format "%s %d, %d to %d flops" $clock [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]}] {; }]), $missing off the chains, $first_stages synchronizer first stages and none at a chain's end[expr {[llength $chain_faults] ? ": [join [lrange $chain_faults 0 9] {, }]" : ""}]"

# routing layers: pins, the flow's settings and, once routed, every signal wire and via
set allowed $signal_layers
set layer_faults {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $allowed} {
        lappend layer_faults "pin [plain [$port getName]] on $layer"
      }
    }
  }
}

set settings 0
foreach script [glob -nocomplain $::env(FLOW_DIR)/*.tcl] {
  set handle [open $script]
  set text [read $handle]
  close $handle
  foreach {line option first last} [regexp -all -inline {(-signal|-clock|-top_routing_layer|-bottom_routing_layer)\s+(M[0-9])(?:-(M[0-9]))?} $text] {
    incr settings
    foreach layer [list $first $last] {
      if {$layer ne "" && $layer ni $allowed} {
        lappend layer_faults "[file tail $script] sets $option $first[expr {$last ne "" ? "-$last" : ""}]"
      }
    }
  }
}
if {!$settings} {
  lappend layer_faults "no routing layer setting found in $::env(FLOW_DIR)"
}

# the wires and vias of the NETS section; the supply nets are in SPECIALNETS
set handle [open $layout]
set in_nets 0
set layers_used {}
set vias_used {}
while {[gets $handle line] >= 0} {
  if {!$in_nets} {
    if {[string match "NETS *" $line]} {
      set in_nets 1
    }
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
    dict incr layers_used $layer
  }
  foreach {match via} [regexp -all -inline {\)\s+([A-Za-z]\S*)} $line] {
    if {$via ni {RECT MASK VIRTUAL}} {
      dict incr vias_used $via
    }
  }
}
close $handle
foreach via [dict keys $vias_used] {
  set found [$block findVia $via]
  if {$found eq "NULL"} {
    set found [$tech findVia $via]
  }
  if {$found eq "NULL"} {
    lappend layer_faults "unknown via $via"
    continue
  }
  foreach layer [list [[$found getTopLayer] getName] [[$found getBottomLayer] getName]] {
    dict incr layers_used $layer 0
  }
}
foreach layer [dict keys $layers_used] {
  if {$layer ni $allowed} {
    lappend layer_faults "signal wires on $layer"
  }
}
result layers [expr {![llength $layer_faults]}] \
  "signals on $allowed; $settings flow settings; routed layers [expr {[dict size $layers_used] ? [lsort [dict keys $layers_used]] : {none (not routed)}}][expr {[llength $layer_faults] ? ": [join [lrange $layer_faults 0 9] {, }]" : ""}]"

if {[llength $failures]} {
  puts "FLOORPLAN FAIL: [join $failures {, }] ($layout)"
  exit 1
}
puts "FLOORPLAN PASS: aspect, utilization, [expr {$tree_built || [dict size $clusters] ? "spares, " : ""}]pins, srams, halo, scan chains and layers ($layout)"
