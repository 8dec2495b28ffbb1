lassign $argv folder netlist stages scan
set libraries [lrange $argv 4 end]

# The checker refuses inputs in its own working folder, so they go one folder below it.
set in [file join $folder in]

# A scan netlist loses its scan outputs, which the RTL ties low, and is compared with scan_en held at 0.
set channel [open $netlist]
set text [read $channel]
close $channel
if {$scan} {
  regsub {\(\s*scan_out\s*,} $text "(" text
  regsub {,\s*scan_out\s*([,)])} $text {\1} text
  regsub {output\s+(\[15:0\]\s+)?scan_out\s*;} $text {wire \1scan_out;} text
}
set channel [open [file join $in net.v] w]
puts -nonewline $channel $text
close $channel

if {$stages ne "" && [file isdirectory $stages]} {
  file copy $stages [file join $in stages]
}

set quoted [lmap library $libraries { format '%s' $library }]
set job [open [file join $folder job.yaml] w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'sdp_top'"
puts $job "verilog_design2_top: 'sdp_top'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
# An x that the RTL leaves open (a read past the end of a memory, say) may take any value in the netlist.
# Such findings of the reference are printed, so that each stays in sight.
set open_values {}
set channel [open [file join $in ref.findings]]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)} $line -> kind] && ($kind in {x undriven full_case parallel_case} || [string match "*pass the end*" $line])} {
    lappend open_values $line
  }
}
close $channel
foreach line $open_values {
  puts "reference: $line"
}
puts $job "golden_x: [expr {[llength $open_values] ? {dont_care} : {free}}]"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'cfg_clk'\]"
# Two asynchronous clocks: the pulse rule does not apply, and crossings are left to the crossing check.
puts $job "control_rule: off"
if {$scan} {
  puts $job "constants: {scan_en: 0}"
}
if {[file isdirectory [file join $in stages]]} {
  puts $job "hints: \['in/stages'\]"
}
puts $job "budget_wall_s: [expr {[info exists ::env(EQCHECK_WALL)] ? $::env(EQCHECK_WALL) : 1800}]"
puts $job "threads: [expr {[info exists ::env(EQCHECK_THREADS)] ? $::env(EQCHECK_THREADS) : 4}]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
