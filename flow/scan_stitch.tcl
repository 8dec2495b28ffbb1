# chains by location: each clock domain stitched alone, the largest into all chains but one
set block [ord::get_db_block]

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "no clock port found for [$inst getName]"
    }
    dict lappend domains $root $inst
    dict set domain_of $inst $root
  }
}
set chain_count [llength [get_ports scan_in*]]
if {[dict size $domains] > $chain_count} {
  error "[dict size $domains] clock domains for $chain_count chains"
}
set order [lsort -decreasing -command {apply {{a b} {
  expr {[llength [dict get $::domains $a]] - [llength [dict get $::domains $b]]}
}}} [dict keys $domains]]
set chains_of [dict create]
foreach root $order {
  dict set chains_of $root 1
}
dict set chains_of [lindex $order 0] [expr {$chain_count - [dict size $domains] + 1}]

# a synchronizer's first stage samples a flop of another domain
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach pin [[source_net $net] getITerms] {
    set driver [$pin getInst]
    if {[$pin isOutputSignal] && [dict exists $::domain_of $driver]} {
      return [expr {[dict get $::domain_of $driver] ne [dict get $::domain_of $inst]}]
    }
  }
  return 0
}

# each chain runs north along the west half of a strip and back south along its east half
set chains {}
foreach root $order {
  set flops [lsort -integer -command {apply {{a b} {
    expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
  }}} [dict get $domains $root]]
  set strips [dict get $chains_of $root]
  set total [llength $flops]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $total / $strips}]
    set last [expr {($strip + 1) * $total / $strips - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set up [lsort -command {apply {{a b} {expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}}}} [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -decreasing -command {apply {{a b} {expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}}}} [lrange $members $half end]]
    set chain [concat $up $down]
    if {[first_stage [lindex $chain end]]} {
      for {set k [expr {[llength $chain] - 2}]} {$k >= 0 && [first_stage [lindex $chain $k]]} {incr k -1} {}
      if {$k < 0} {
        error "every flop of a chain in $root is a synchronizer's first stage"
      }
      set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
    }
    lappend chains [list $root [expr {([lindex [centre [lindex $chain 0]] 0] + [lindex [centre [lindex $chain end]] 0]) / 2}] $chain]
  }
}

# the clock with most flops takes the lowest chains from west to east, the others the highest
set index 0
set numbered {}
foreach root $order {
  foreach entry [lsort -integer -index 1 [lsearch -all -inline -index 0 $chains $root]] {
    lappend numbered [linsert $entry 0 $index]
    incr index
  }
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach entry $numbered {
  lassign $entry i root position chain
  set input [$block findBTerm "scan_in\[$i\]"]
  set output [$block findBTerm "scan_out\[$i\]"]

  # scan input
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$i\]"]
    $input connect $net
  }
  foreach flop $chain {
    set shift_in [$flop findITerm SI]
    $shift_in disconnect
    $shift_in connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }

  # scan output through a port buffer, in place of the tie cell that held it
  set port_net [$output getNet]
  foreach pin [$port_net getITerms] {
    if {[$pin isOutputSignal]} {
      set tie [$pin getInst]
      $pin disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$i"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$output getBBox]
  $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  puts [format "scan chain %2d: %-8s %5d flops" $i $root [llength $chain]]
}
