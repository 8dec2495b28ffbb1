# Spare clusters, a tied-off reserve for metal-only repair (specification, section Spare cells), at fixed sites
# so that every row site lies within the reach of a cluster. They go into the gaps of the placement once the
# tree is built, since spares placed with the logic moved the tree's insertion by 19 ps and more (layouts
# route-35 and route-36), and a drop-in keeps release 1.4's. Each spare flop takes the nearest leaf of the
# core tree and joins the chain of its nearest flop.
source [file join [file dirname [info script]] spare_mix.tcl]
set block [ord::get_db_block]
set spare_reach 25.0
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]

# one cluster's cells, widest first
set cluster_cells {}
foreach {name count} $spare_mix {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare master $name not found"
  }
  lappend cluster_cells {*}[lrepeat $count $master]
}
lappend cluster_cells $tie_master
set cluster_cells [lsort -decreasing -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} $cluster_cells]

# free spans of each row height: rows less fixed cells and macros
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_spans {}
set row_orient {}
set row_origin {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
  dict set row_origin [$box yMin] [$box xMin]
}
proc take_span {y x_min x_max} {
  set spans {}
  foreach span [dict get $::row_spans $y] {
    lassign $span a b
    if {$x_max <= $a || $x_min >= $b} {
      lappend spans $span
      continue
    }
    if {$x_min > $a} {
      lappend spans [list $a $x_min]
    }
    if {$x_max < $b} {
      lappend spans [list $x_max $b]
    }
  }
  dict set ::row_spans $y $spans
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box dy] == $row_height && [dict exists $row_spans [$box yMin]]} {
    take_span [$box yMin] [$box xMin] [$box xMax]
    continue
  }
  foreach y [dict keys $row_spans] {
    if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
      take_span $y [$box xMin] [$box xMax]
    }
  }
}

# the site-aligned start nearest to x of a free span of the width in the row at y, and its distance
proc nearest_start {y x width} {
  set best ""
  set origin [dict get $::row_origin $y]
  foreach span [dict get $::row_spans $y] {
    lassign $span a b
    set a [expr {$origin + (($a - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
    if {$b - $a < $width} {
      continue
    }
    set start [expr {min(max($x - $width / 2, $a), $b - $width)}]
    set start [expr {$origin + (($start - $origin) / $::site_width) * $::site_width}]
    set start [expr {max($start, $a)}]
    set distance [expr {abs($start + $width / 2 - $x)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $start $distance]
    }
  }
  return $best
}

# the nearest gap to a point that takes a cell, in the rows within 12 um
proc nearest_site {x y width} {
  set best ""
  foreach row_y [dict keys $::row_spans] {
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy > [dbu 12.0] || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    set start [nearest_start $row_y $x $width]
    if {$start ne "" && ($best eq "" || $dy + [lindex $start 1] < [lindex $best 0])} {
      set best [list [expr {$dy + [lindex $start 1]}] $row_y [lindex $start 0]]
    }
  }
  return $best
}

set scan_enable [[$block findBTerm scan_en] getNet]
set clusters {}
proc place_cluster {x y} {
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  set block [ord::get_db_block]
  set index [llength $::clusters]
  set site [nearest_site $x $y [[lindex $::cluster_cells 0] getWidth]]
  if {$site eq "" || [lindex $site 0] > [dbu $::spare_reach] / 2} {
    return 0
  }
  set tie_net [odb::dbNet_create $block "spare_${index}_tie"]
  set counts {}
  set cells {}
  set sum_x 0.0
  set sum_y 0.0
  foreach master $::cluster_cells {
    set site [nearest_site $x $y [$master getWidth]]
    if {$site eq "" || [lindex $site 0] > [dbu $::spare_reach] / 2} {
      error [format "no gap for a spare %s within %.1f um of %.3f %.3f um" [$master getName] \
        [expr {$::spare_reach / 2}] [microns $x] [microns $y]]
    }
    lassign $site cost row_y start
    set kind [string tolower [lindex [split [$master getName] x] 0]]
    set kind [expr {$master eq $::tie_master ? "tie" : [string map {sdfh flop} $kind]}]
    dict incr counts $kind
    set inst [odb::dbInst_create $block $master "spare_${index}_${kind}_[dict get $counts $kind]"]
    $inst setOrient [dict get $::row_orient $row_y]
    $inst setLocation $start $row_y
    $inst setPlacementStatus FIRM
    take_span $row_y $start [expr {$start + [$master getWidth]}]
    lappend cells $inst
    set sum_x [expr {$sum_x + $start + [$master getWidth] / 2}]
    set sum_y [expr {$sum_y + $row_y + $::row_height / 2}]

    # the rest of the cluster gathers round its first cell
    if {[llength $cells] == 1} {
      set x [expr {$start + [$master getWidth] / 2}]
      set y [expr {$row_y + $::row_height / 2}]
    }
  }

  # inputs tied low, outputs open; a flop takes the nearest leaf of the tree and the scan enable
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[$inst getMaster] eq $::tie_master} {
      [$inst findITerm L] connect $tie_net
      $inst setDoNotTouch 1
      continue
    }
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      switch [[$pin getMTerm] getName] {
        CLK {$pin connect [nearest_leaf $inst]}
        SE {$pin connect $::scan_enable}
        SI {}
        default {$pin connect $tie_net}
      }
    }
    if {![string match SDFH* $master]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  lappend ::clusters [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}] $cells]
  return 1
}

# the leaf net of the core tree nearest to a flop
proc nearest_leaf {inst} {
  set box [$inst getBBox]
  set best ""
  dict for {buffer net} $::leaf_buffers {
    set leaf_box [$buffer getBBox]
    set distance [expr {abs([$leaf_box xMin] - [$box xMin]) + abs([$leaf_box yMin] - [$box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "no leaf of the core tree for [$inst getName]"
  }
  return [lindex $best 1]
}

# the worst row site: the sample farthest from every cluster, along each row at a micron's step
proc worst_site {} {
  set worst {-1 0 0}
  set step [dbu 1.0]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set y [expr {[$box yMin] + $::row_height / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
      set near ""
      foreach cluster $::clusters {
        set distance [expr {abs($x - [lindex $cluster 0]) + abs($y - [lindex $cluster 1])}]
        if {$near eq "" || $distance < $near} {
          set near $distance
        }
      }
      if {$near eq "" || $near > [lindex $worst 0]} {
        set worst [list [expr {$near eq "" ? 1e12 : $near}] $x $y]
      }
    }
  }
  return $worst
}

# clusters on a grid of the reach over the core, then more where a site is still out of reach
set core [$block getCoreArea]
set columns [expr {int(ceil([microns [$core dx]] / $spare_reach))}]
set grid_rows [expr {int(ceil([microns [$core dy]] / $spare_reach))}]
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    place_cluster [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}] \
      [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $grid_rows}]
  }
}
set grid_clusters [llength $clusters]
for {set added 0} {$added < 40} {incr added} {
  lassign [worst_site] distance x y
  if {$distance <= [dbu $spare_reach]} {
    break
  }
  if {![place_cluster $x $y]} {
    error [format "no room for a spare cluster near %.3f %.3f um" [microns $x] [microns $y]]
  }
}
lassign [worst_site] distance x y
if {$distance > [dbu $spare_reach]} {
  error [format "a row site at %.3f %.3f um lies %.1f um from the nearest spare cluster" [microns $x] [microns $y] \
    [microns $distance]]
}
set spare_area 0.0
set spare_cells 0
foreach cluster $clusters {
  foreach inst [lindex $cluster 2] {
    set spare_area [expr {$spare_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    incr spare_cells
  }
}
puts [format "spares: %d clusters (%d on the grid), %d cells, %.1f um2; farthest row site %.1f um from a cluster, at %.3f %.3f um" \
  [llength $clusters] $grid_clusters $spare_cells $spare_area [microns $distance] [microns $x] [microns $y]]

# each spare flop shifts after the chain flop nearest to it
set chain_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend chain_flops $inst
  }
}
foreach cluster $clusters {
  foreach flop [lindex $cluster 2] {
    if {![string match SDFH* [[$flop getMaster] getName]]} {
      continue
    }
    set box [$flop getBBox]
    set nearest ""
    foreach other $chain_flops {
      set other_box [$other getBBox]
      set distance [expr {abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin])}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $other]
      }
    }
    set previous [lindex $nearest 1]
    set shift_net [[$previous findITerm QN] getNet]
    set spare_net [odb::dbNet_create $block "[$flop getName]_scan"]
    [$flop findITerm QN] connect $spare_net
    foreach pin [$shift_net getITerms] {
      if {[$pin isInputSignal] && ([[$pin getMTerm] getName] eq "SI" ||
                                   [string match scan_out_buffer_* [[$pin getInst] getName]])} {
        $pin disconnect
        $pin connect $spare_net
      }
    }
    [$flop findITerm SI] connect $shift_net
    lappend chain_flops $flop
  }
}
