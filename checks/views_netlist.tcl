set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS)
set mode $::env(MODE)

set check_name "VIEWS NETLIST $mode"
source [file join [file dirname [info script]] views_report.tcl]

# the kit's cells at SS in every threshold flavour, and the srams
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach master {fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$master.lib
}

# netlist: every instance resolves to a library cell
quietly netlist [list read_verilog $views/sdp_top.v]
if {[capture {link_design sdp_top} link_report]} {
  stop link $link_report
}
set instances [get_cells *]
set unresolved [lmap inst $instances {
  if {[get_property $inst liberty_cell] ni {NULL {}}} continue
  get_full_name $inst
}]
set link_warnings [regexp -all -inline -line {^Warning.*$} $link_report]
result cells [expr {![llength $unresolved] && ![llength $link_warnings]}] \
  "[llength $instances] instances, [llength $unresolved] without a library cell"
foreach text [concat [lrange $unresolved 0 4] [lrange $link_warnings 0 4]] {
  puts "     unresolved: $text"
}

# constraints of the mode, then the parasitics
quietly sdc [list read_sdc $views/sdp_top_$mode.sdc]
quietly spef [list read_spef $views/sdp_top.spef]

# Every driver with a load is annotated. The writer leaves out nets that nothing reads (unused adder carries
# and dangling inverters), which are listed but pass.
capture {report_parasitic_annotation -report_unannotated} annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop annotation "no annotation report: $annotation"
}
set listed [regexp -all -inline -line {^ (\S+)$} $annotation]
set loaded {}
set unloaded {}
foreach {line pin} $listed {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] || [llength $ports]} {
    lappend loaded $pin
  } else {
    lappend unloaded $pin
  }
}
set drivers [llength [get_pins -quiet -hierarchical * -filter "direction == output"]]
result annotation [expr {![llength $loaded] && $partial == 0 && [llength $listed] == 2 * $unannotated}] \
  "$unannotated of $drivers drivers unannotated ([llength $unloaded] drive nothing), $partial partially"
foreach pin [lrange $loaded 0 9] {
  puts "     unannotated driver with loads: $pin"
}
set dangling [lmap pin $unloaded {
  set inst [get_cells -of_objects [get_pins $pin]]
  if {![regexp {^(INV|BUF)} [get_property $inst ref_name]]} continue
  get_full_name $inst
}]
if {[llength $dangling]} {
  puts "     inverters and buffers that drive nothing: [llength $dangling] ([join $dangling])"
}

# Constraints complete: no unclocked register, unconstrained endpoint or loop. In mode shift the timer passes
# no rising edge through a clock gate whose SE is held at 1, so the scan inputs behind a gate go untimed (the
# sign-off command times them), and SE held at 1 turns off every D check. Those endpoints are counted there.
capture {check_setup -verbose} setup_report
set findings [regexp -all -inline -line {^Warning: .*$} $setup_report]
if {$mode eq "shift"} {
  set findings [lsearch -all -inline -not -regexp $findings {unconstrained endpoints}]
  set kinds [dict create]
  foreach {line endpoint} [regexp -all -inline -line {^  (\S+)$} $setup_report] {
    dict incr kinds [expr {[regexp {/(\w+)$} $endpoint -> pin] ? $pin : "port"}]
  }
  puts "     unconstrained in mode shift: [join [lmap {kind count} $kinds { list $kind $count }] {, }]"
}
result constrained [expr {![llength $findings]}] \
  [expr {[llength $findings] ? [lindex $findings 0] : "check_setup clean[expr {$mode eq "shift" ?
    " but for the endpoints above" : ""}]"}]

# worst slack at SS in this mode
capture {report_worst_slack -max -digits 2} setup_text
capture {report_worst_slack -min -digits 2} hold_text
capture {report_tns -max -digits 2} tns_text
if {![regexp {worst slack max (-?[0-9.]+)} $setup_text -> setup] ||
    ![regexp {worst slack min (-?[0-9.]+)} $hold_text -> hold] ||
    ![regexp {tns max (-?[0-9.]+)} $tns_text -> tns]} {
  stop slack "no slack report: $setup_text $hold_text $tns_text"
}
result slack [expr {$setup >= 0 && $hold >= 0}] "SS, mode $mode: setup $setup ps (TNS $tns), hold $hold ps"
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

finish
