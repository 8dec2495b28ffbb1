source [file join [file dirname [info script]] .. flow setup.tcl]
read_stage final
set ::clock_tree_built 1
set ::writing_views 1
read_constraints
set corner $::env(VIEW_CORNER)
read_spef -corner $corner $layout/final.spef

# The top level balances its tree against the built one and applies its own variation, so the block's OCV
# derates are removed and the clock ports see an ideal edge, as in the Liberty views.
unset_timing_derate

# rising arrival at every sink, by clock and kind
set arrivals {}
foreach pin [get_pins -hierarchical * -filter "is_clock == 1 && direction == input"] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[lsearch -exact $sram_masters $cell] >= 0} {
    set kind sram
  } elseif {[string match ICG* $cell]} {
    continue
  } elseif {[get_property $pin is_register_clock]} {
    set kind register
  } else {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals "[get_name $clock] $kind" \
      [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}

# Every clock has registers and the core clock drives the SRAMs, so an empty group means a broken read.
set expected {{clk register} {clk sram} {cfg_clk register}}
set output [open $::env(LATENCY_OUT) w]
foreach group $expected {
  if {![dict exists $arrivals $group]} {
    puts "Error: no $group clock pins found"
    exit 1
  }
  set pins [dict get $arrivals $group]
  set early [lindex [lsort -real -index 0 $pins] 0]
  set late [lindex [lsort -real -index 1 $pins] end]
  set sum 0.0
  foreach entry $pins {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set line [format "%s %s %s %d %.1f %.1f %.1f %s %s" $corner {*}$group [llength $pins] \
    [lindex $early 0] [expr {$sum / [llength $pins]}] [lindex $late 1] [lindex $early 2] [lindex $late 2]]
  puts $line
  puts $output $line
}
close $output
