# Query FIFO regions (specification, section SRAM row and channels). Release 1.3's corners, found on the
# first placement of release 1.1 (layout route-17) on the outline of 2,908 sites by 415 rows, are scaled
# about the core's lower-left corner to the frozen outline. Two regions that overlap stop the place stage,
# since regions found again on a first placement overlapped once (layout route-20).
set query_fifo_corners_1_3 {
  0 {36.003 48.924 47.834 60.755}
  1 {80.443 28.828 92.274 40.659}
  2 {73.795 54.308 85.626 66.139}
  3 {95.621 44.007 107.452 55.838}
}
set query_fifo_core_1_3 {2.160 2.160 159.192 114.210}

# corners in um, rounded to the nanometre; core boxes as {x_min y_min x_max y_max}
proc scaled_query_regions {corners old_core new_core} {
  lassign $old_core ox0 oy0 ox1 oy1
  lassign $new_core nx0 ny0 nx1 ny1
  set sx [expr {($nx1 - $nx0) / ($ox1 - $ox0)}]
  set sy [expr {($ny1 - $ny0) / ($oy1 - $oy0)}]
  set scaled {}
  dict for {lane box} $corners {
    lassign $box x0 y0 x1 y1
    dict set scaled $lane [list \
      [format %.3f [expr {$nx0 + ($x0 - $ox0) * $sx}]] [format %.3f [expr {$ny0 + ($y0 - $oy0) * $sy}]] \
      [format %.3f [expr {$nx0 + ($x1 - $ox0) * $sx}]] [format %.3f [expr {$ny0 + ($y1 - $oy0) * $sy}]]]
  }
  return $scaled
}

# an error naming the first pair of regions that overlap, and the closest gap otherwise
proc stop_on_overlap {regions} {
  set lanes [dict keys $regions]
  set closest ""
  for {set i 0} {$i < [llength $lanes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $lanes]} {incr j} {
      lassign [dict get $regions [lindex $lanes $i]] ax0 ay0 ax1 ay1
      lassign [dict get $regions [lindex $lanes $j]] bx0 by0 bx1 by1
      set gap [expr {max(max($bx0 - $ax1, $ax0 - $bx1), max($by0 - $ay1, $ay0 - $by1))}]
      if {$gap <= 0} {
        error [format "query FIFO regions of lanes %s and %s overlap (%s and %s)" [lindex $lanes $i] \
          [lindex $lanes $j] [dict get $regions [lindex $lanes $i]] [dict get $regions [lindex $lanes $j]]]
      }
      if {$closest eq "" || $gap < [lindex $closest 0]} {
        set closest [list $gap [lindex $lanes $i] [lindex $lanes $j]]
      }
    }
  }
  return $closest
}
