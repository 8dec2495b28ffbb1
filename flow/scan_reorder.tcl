# chains reordered on the built tree: each chain keeps its flops, its ports and its last flop, and shifts
# from late clock leaves to early ones, so that shift paths rarely capture later than they launch
set block [ord::get_db_block]

proc leaf_arrival {net} {
  set sum 0.0
  set count 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      set sum [expr {$sum + [get_property [get_pins [$pin getName]] arrival_min_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
}

# the flop whose scan input a net reaches, through any buffers or inverters on the way
proc next_flop {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return ""
}

# chains as stitched, from each scan input port
set chains {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> index]} {
    continue
  }
  set chain {}
  set flop [next_flop [$port getNet]]
  while {$flop ne ""} {
    lappend chain $flop
    set output [[$flop findITerm QN] getNet]
    set flop [expr {$output eq "NULL" ? "" : [next_flop $output]}]
  }
  dict set chains $index $chain
}

set moved 0
set band_width 5.0
dict for {index chain} $chains {
  set head [[[lindex $chain 0] findITerm SI] getNet]
  set last [lindex $chain end]

  # Leaves go in bands of clock arrival from latest to earliest, and by nearest neighbour within a band, each
  # leaf's flops together. Only the step from one leaf to the next in a band can capture later than it
  # launches, by less than the band's width.
  set leaves {}
  foreach flop [lrange $chain 0 end-1] {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set arrivals [dict map {net flops} $leaves {leaf_arrival $net}]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set bands {}
  dict for {net arrival} $arrivals {
    dict lappend bands [expr {int(($latest - $arrival) / $band_width)}] $net
  }
  # The chain's first flop is a port register, which must sit near the mean clock arrival. The write-data
  # registers clocked late for the SRAMs' hold would otherwise lead the chains that hold them, so the chain
  # starts on the latest leaf within 15 ps of the mean, and the leaves later than that follow it.
  set sum 0.0
  dict for {net flops} $leaves {
    set sum [expr {$sum + [dict get $arrivals $net] * [llength $flops]}]
  }
  set mean [expr {$sum / ([llength $chain] - 1)}]
  set head_leaf ""
  dict for {net arrival} $arrivals {
    if {$arrival <= $mean + 15.0 && ($head_leaf eq "" || $arrival > [dict get $arrivals $head_leaf])} {
      set head_leaf $net
    }
  }
  dict for {band nets} $bands {
    dict set bands $band [lsearch -all -inline -not -exact $nets $head_leaf]
  }
  dict set bands -1 [list $head_leaf]

  set order {}
  set previous ""
  foreach band [lsort -integer [dict keys $bands]] {
    set remaining [dict get $bands $band]
    while {[llength $remaining]} {
      # the leaf with the flop nearest to the last one placed, then that leaf's flops by nearest neighbour
      set pick 0
      if {$previous ne ""} {
        set best ""
        for {set k 0} {$k < [llength $remaining]} {incr k} {
          foreach flop [dict get $leaves [lindex $remaining $k]] {
            set gap [distance $previous $flop]
            if {$best eq "" || $gap < $best} {
              set best $gap
              set pick $k
            }
          }
        }
      }
      set members [dict get $leaves [lindex $remaining $pick]]
      set remaining [lreplace $remaining $pick $pick]
      while {[llength $members]} {
        set next 0
        if {$previous ne ""} {
          set best ""
          for {set k 0} {$k < [llength $members]} {incr k} {
            set gap [distance $previous [lindex $members $k]]
            if {$best eq "" || $gap < $best} {
              set best $gap
              set next $k
            }
          }
        }
        set previous [lindex $members $next]
        lappend order $previous
        set members [lreplace $members $next $next]
      }
    }
  }
  lappend order $last

  # stitch again
  set net $head
  foreach flop $order {
    set shift_in [$flop findITerm SI]
    if {[$shift_in getNet] ne $net} {
      $shift_in disconnect
      $shift_in connect $net
      incr moved
    }
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }
  puts [format "scan chain %2d: %4d flops on %3d leaves in %2d bands" $index [llength $order] [dict size $leaves] \
    [dict size $bands]]
}

# buffers, inverters and tie cells left without a load by the stitching
set removed 1
set swept 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output ""
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        set output [$pin getNet]
      }
    }
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    incr swept
  }
}
puts "scan reorder: $moved scan inputs moved, $swept unloaded cells removed"
