source [file join [file dirname [info script]] .. flow setup.tcl]
read_stage final
set ::clock_tree_built 1
read_constraints
set corner $::env(VIEW_CORNER)
read_spef -corner $corner $layout/final.spef
unset_timing_derate
set property [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]

# the root and the taps of the clock structure, at their outputs, on the final layout's extraction
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_(root|tap)_} [$inst getName]]} {
    lappend cells [$inst getName]
  }
}
if {[llength $cells] != 5} {
  puts "Error: [llength $cells] root and tap cells, not 5"
  exit 1
}
set output [open $::env(TAP_ARRIVALS_OUT) a]
foreach name [lsort $cells] {
  set value [get_property [get_pins $name/Y] $property]
  if {![string is double -strict $value] || $value <= 0} {
    puts "Error: no arrival at $name/Y"
    exit 1
  }
  set line [format "%s %s %.1f" $corner $name $value]
  puts $line
  puts $output $line
}
close $output
