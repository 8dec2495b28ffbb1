set platform $::env(PLATFORM_DIR)
set netlist $::env(NETLIST)

# slow corner: every threshold flavour, then the srams
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach master {fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$master.lib
}

read_verilog $netlist
link_design sdp_top
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# endpoint classes, first match wins
set classes {
  multiplier     {u_multiplier\.}
  "lane adder s1" {u_lane\.u_adder\.s1_}
  "lane adder s2" {u_lane\.u_adder\.s2_}
  "lane adder sum" {u_lane\.u_adder\.sum}
  accumulator    {u_lane\.(partial|addend|match_count|finished|adding)}
  "reducer adders" {u_reduce\..*u_add}
  "index sram"   {u_index\.u_macro}
  "value sram"   {u_value\.u_macro}
  lanes          {^g_lane}
  reducer        {^u_reduce}
}

proc class_of {endpoint start} {
  if {[string first / $endpoint] < 0} {
    return "output ports"
  }
  if {[string first / $start] < 0} {
    return "input ports"
  }
  set name [string map {\\ {}} $endpoint]
  foreach {class pattern} $::classes {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  return other
}

set worst [dict create]
set failing [dict create]
set near [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max 100 -sort_by_slack] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  set class [class_of $endpoint $start]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $start $endpoint]
  }
  dict incr near $class
  if {$slack < 0} {
    dict incr failing $class
  }
}

puts [format "%-16s %9s %8s %8s  %s" class worst failing "<100ps" "worst path"]
foreach class [lsort [dict keys $worst]] {
  lassign [dict get $worst $class] slack start endpoint
  set count [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
  puts [format "%-16s %9.1f %8d %8d  %s -> %s" $class $slack $count [dict get $near $class] $start $endpoint]
}
puts "PATH CLASSES done ([dict size $worst] classes)"
