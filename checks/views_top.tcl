set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS)

set check_name "VIEWS TOP"
source [file join [file dirname [info script]] views_report.tcl]

# kit and block abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {[catch {read_lef $views/sdp_top.lef} message]} {
  stop lef "$views/sdp_top.lef cannot be read: $message"
}
set master [[ord::get_db] findMaster sdp_top]
if {$master eq "NULL" || ![$master isBlock]} {
  stop lef "$views/sdp_top.lef has no block macro sdp_top"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::units}]
}

# small top: every port of the block brought out
read_verilog $::env(TOP)
if {[catch {link_design sdp_views_top} message]} {
  stop link "the top does not link to the abstract: $message"
}
set block [ord::get_db_block]
set inst [$block findInst u_block]

# names and directions, port by port
set unmatched {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    lappend unmatched "$name (no pin)"
  } elseif {[$iterm getNet] ne [$bterm getNet]} {
    lappend unmatched "$name (not linked)"
  } elseif {[[$iterm getMTerm] getIoType] ne [$bterm getIoType]} {
    lappend unmatched "$name ([[$iterm getMTerm] getIoType], top [$bterm getIoType])"
  }
}
set signal_pins [lmap mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  $mterm getName
}]
set top_ports [lmap bterm [$block getBTerms] { $bterm getName }]
set extra [lmap name $signal_pins { if {$name in $top_ports} continue; set name }]
result pins [expr {![llength $unmatched] && ![llength $extra]}] \
  "[llength $top_ports] ports of the top, [llength $signal_pins] signal pins in the abstract"
foreach text [lrange $unmatched 0 9] {
  puts "     port of the top without its pin: $text"
}
foreach text [lrange $extra 0 9] {
  puts "     pin of the abstract not in the top: $text"
}

# size against the layout's die
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
set layout_file [open $::env(LAYOUT_DEF)]
set die {}
while {[gets $layout_file line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
    break
  }
}
close $layout_file
if {![llength $die]} {
  stop size "no DIEAREA in $::env(LAYOUT_DEF)"
}
result size [expr {abs($width - [lindex $die 0]) < 0.0005 && abs($height - [lindex $die 1]) < 0.0005}] \
  [format "abstract %.3f x %.3f um, layout die %.3f x %.3f um" $width $height {*}$die]

# pin edges and layers as the integration notes give them
proc expected_edge {name} {
  if {[regexp {^(qry|sc)_} $name]} {
    return {west M4}
  }
  if {[regexp {^ld_} $name]} {
    return {north M5}
  }
  return {south M5}
}

set edge_counts [dict create west 0 north 0 south 0 east 0]
set misplaced {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set name [$mterm getName]
  set places {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set edges {}
      if {[$box xMin] == 0} { lappend edges west }
      if {[$box xMax] == [$master getWidth]} { lappend edges east }
      if {[$box yMin] == 0} { lappend edges south }
      if {[$box yMax] == [$master getHeight]} { lappend edges north }
      lappend places "[join $edges /] $layer"
    }
  }
  set places [lsort -unique $places]
  if {[llength $places] == 1 && [llength [lindex $places 0]] == 2} {
    dict incr edge_counts [lindex $places 0 0]
  }
  if {$places ne [list [expected_edge $name]]} {
    lappend misplaced "$name: [join $places {, }], expected [expected_edge $name]"
  }
}
result edges [expr {![llength $misplaced]}] \
  "west [dict get $edge_counts west], north [dict get $edge_counts north], south [dict get $edge_counts south],\
 east [dict get $edge_counts east] pins on the die edge"
foreach text [lrange $misplaced 0 9] {
  puts "     $text"
}

# supply pins: straps on M9 only
foreach {net type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  set layers {}
  set straps 0
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        incr straps
      }
    }
  }
  result $net [expr {$mterm ne "NULL" && [$mterm getSigType] eq $type && [lsort -unique $layers] eq "M9"}] \
    "$straps shapes on [join [lsort -unique $layers] {, }]"
}

# obstructions: one rectangle over the whole outline on every metal, as the top routes nothing over the block
set covered {}
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set whole 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= 0 && [$box yMin] <= 0 &&
        [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
      set whole 1
    }
  }
  if {$whole} {
    lappend covered $layer
  } else {
    lappend open_layers $layer
  }
}
result obstructions [expr {![llength $open_layers]}] \
  "whole outline on [join $covered {, }][expr {[llength $open_layers] ? "; not on [join $open_layers {, }]" : ""}]"

# floorplan of the top with the block as a macro
# The block goes at a multiple of 0.432 um across and 2.16 um up, so its pins stay on the top's M4 and M5
# tracks and its edges on the top's sites and rows.
initialize_floorplan -site asap7sc7p5t -die_area {0 0 259.2 216.0} -core_area {10.8 10.8 248.4 205.2}
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location {43.2 43.2} -orientation R0 -exact
set box [$inst getBBox]
result placement [expr {[$inst isFixed] && [microns [$box getDX]] == $width && [microns [$box getDY]] == $height}] \
  [format "u_block %s at (%.3f, %.3f) to (%.3f, %.3f) um" [$inst getPlacementStatus] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
place_pins -hor_layers M4 -ver_layers M5
if {[catch {check_placement -verbose} message]} {
  result legal 0 $message
} else {
  result legal 1 "check_placement clean"
}

# every signal pin can be reached from the top's tracks
set_routing_layers -signal M2-M7
if {[catch {pin_access} message]} {
  stop access "pin access failed: $message"
}
set reached 0
set unreached {}
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set points 0
  foreach mpin [$mterm getMPins] {
    foreach group [$mpin getPinAccess] {
      incr points [llength $group]
    }
  }
  if {$points} {
    incr reached
  } else {
    lappend unreached [$mterm getName]
  }
}
result access [expr {![llength $unreached] && $reached == [llength $signal_pins]}] \
  "$reached of [llength $signal_pins] signal pins with access points from M2 to M7"
foreach name [lrange $unreached 0 9] {
  puts "     no access point: $name"
}

finish
