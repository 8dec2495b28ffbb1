source [file join [file dirname [info script]] setup.tcl]
read_netlist
read_constraints
set block [ord::get_db_block]

# outline from the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / 0.56}]
set site_width 0.054
set row_height 0.270
set core_sites [expr {round(sqrt($core_target * 1.4) / $site_width)}]
set core_rows [expr {round($core_target / ($core_sites * $site_width) / $row_height)}]

# The outline is derived by the rule above from the netlist of the gated RTL (2,861 sites by 409 rows, 55.97%)
# and frozen with it: a later netlist keeps it, and its utilization is printed below.
set frozen_sites 2861
set frozen_rows 409
puts "outline from this netlist: $core_sites sites by $core_rows rows; frozen: $frozen_sites by $frozen_rows"
set core_sites $frozen_sites
set core_rows $frozen_rows
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# the margin holds the pin wires: 40 sites by 8 rows
set margin_x [expr {40 * $site_width}]
set margin_y [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_layers
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $core_rows $core_sites $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# srams by lane: the lane number is the first index after "lane" in the instance path
proc lane_of {inst} {
  if {![regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
    error "no lane index in [$inst getName]"
  }
  return $lane
}
set index_srams {}
set value_srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {dict set index_srams [lane_of $inst] $inst}
    fakeram7_256x32 {dict set value_srams [lane_of $inst] $inst}
  }
}
set lanes [dict size $index_srams]
if {$lanes == 0 || [dict size $value_srams] != $lanes} {
  error "found $lanes index and [dict size $value_srams] value srams"
}

# slices abut, index sram at the west of each, both pin edges facing the channel
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_top [$core yMax]
set index_width [[[dict get $index_srams 0] getMaster] getWidth]
set value_width [[[dict get $value_srams 0] getMaster] getWidth]
set sram_height [[[dict get $index_srams 0] getMaster] getHeight]
set channel [expr {($core_right - $core_left) / $lanes - $index_width - $value_width}]
puts [format "sram row: %d lanes, channel %.3f um" $lanes [microns $channel]]
if {$channel < [dbu 8.0]} {
  error "the sram row does not fit the core at $lanes lanes"
}

# the macro's lowest pin goes on an M4 track, and the row stays below the core's top edge
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_origin [lindex [$m4_grid getGridPatternY 0] 0]
set m4_pitch [lindex [$m4_grid getGridPatternY 0] 2]
proc pin_centre_y {inst pin orientation} {
  set master [$inst getMaster]
  set box [[lindex [[$master findMTerm $pin] getMPins] 0] getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$orientation in {R180 MX}} {
    return [expr {[$master getHeight] - $centre}]
  }
  return $centre
}
proc on_track {top inst orientation} {
  set offset [pin_centre_y $inst {addr_in[0]} $orientation]
  set lowest [expr {$top - [[$inst getMaster] getHeight]}]
  set track [expr {(($lowest + $offset - $::m4_origin) / $::m4_pitch) * $::m4_pitch + $::m4_origin}]
  return [expr {$track - $offset}]
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  set slice_left [expr {$core_left + $lane * ($core_right - $core_left) / $lanes}]
  set slice_right [expr {$core_left + ($lane + 1) * ($core_right - $core_left) / $lanes}]
  set index [dict get $index_srams $lane]
  set value [dict get $value_srams $lane]
  place_macro -macro_name [$index getName] -orientation R180 -exact \
    -location [list [microns $slice_left] [microns [on_track $core_top $index R180]]]
  place_macro -macro_name [$value getName] -orientation MX -exact \
    -location [list [microns [expr {$slice_right - $value_width}]] [microns [on_track $core_top $value MX]]]
  foreach inst [list $index $value] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "  lane %d %-16s %-4s at %.3f %.3f to %.3f %.3f" $lane [[$inst getMaster] getName] \
      [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

# rows and taps; halos leave room for the pin wires at the sram edges
set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.08 -halo_width_y 1.08

# rows in the channels are too short for the stock command: one tap each, in the middle
set tap_lib [[ord::get_db] findMaster $tap_master]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_lib} {
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set channel_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  foreach x [expr {[dict exists $taps_by_row [$box yMin]] ? [dict get $taps_by_row [$box yMin]] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    continue
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set x [expr {[$box xMin] + ($middle - [$box xMin]) / $site_width * $site_width}]
  set tap [odb::dbInst_create $block $tap_lib channel_tap_$channel_taps]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus FIXED
  incr channel_taps
}
puts "taps placed in short rows: $channel_taps"

# Pins keep release 1.3's edges and order at places given by the pin rule (specification, section Pins):
# streams west below the srams, the list load north over the channels, the core clock near the middle of the
# south edge, the scan pairs along the south edge and the rest south.
source [file join [file dirname [info script]] pin_places.tcl]

# Each lane's probe loop (its registers and the logic between them and its index sram's address pins) is
# held in a region beside that sram's pin edge, so that the four loops place alike. Logic that more than
# one lane's loop shares stays free.
set loop_members {}
set loop_owner {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set index [dict get $index_srams $lane]
  set address [get_pins -of_objects [get_cells [$index getName]] -filter "name =~ addr_in*"]

  # the lane's registers that reach the address, and the logic that their outputs and the address share
  set registers {}
  set cone {}
  foreach cell [get_fanin -to $address -only_cells -flat] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[$master isSequential]} {
      if {[string first "g_lane\[$lane\].u_lane." [string map {\\ {}} [$inst getName]]] == 0} {
        lappend registers $cell
      }
    } else {
      dict set cone $inst 1
    }
  }
  set members [lmap cell $registers {sta::sta_to_db_inst $cell}]
  foreach cell [get_fanout -from [get_pins -of_objects $registers -filter "direction == output"] -only_cells -flat] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $cone $inst]} {
      lappend members $inst
    }
  }
  foreach inst $members {
    if {[dict exists $loop_owner $inst] && [dict get $loop_owner $inst] != $lane} {
      dict set loop_owner $inst shared
    } else {
      dict set loop_owner $inst $lane
    }
  }
}
dict for {inst lane} $loop_owner {
  if {$lane ne "shared"} {
    dict lappend loop_members $lane $inst
  }
}
set loop_density 0.5
for {set lane 0} {$lane < $lanes} {incr lane} {
  set members [dict get $loop_members $lane]
  set area 0.0
  foreach inst $members {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  set box [[dict get $index_srams $lane] getBBox]
  set width [expr {round($area / $loop_density / [$box dy])}]
  set region [odb::dbRegion_create $block "lane${lane}_probe_loop"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]
  set group [odb::dbGroup_create $region "lane${lane}_probe_loop"]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "lane %d probe loop: %d cells, %.1f um2, region %.3f um wide beside its index sram" $lane \
    [llength $members] [expr {$area / 1e6}] [microns $width]]
}

source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] power_grid.tcl]
write_stage floorplan
