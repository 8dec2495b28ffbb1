# The figures of the power-up order (specification, section Power-up) on the final layout at one corner:
# the configuration reset's path into its synchronizer's first stage (D_cfg), the core reset's into its own
# (D_core, counted as 0), the request level's path into its synchronizer (R), the clock arrivals at the four flops,
# and the margin that they leave at the core period of the run.
source [file join [file dirname [info script]] .. flow setup.tcl]
read_stage final
set ::clock_tree_built 1
read_constraints
set corner $::env(VIEW_CORNER)
read_spef -corner $corner $layout/final.spef
set period [expr {double($::env(CORE_PERIOD_PS))}]
set config_period 4000.0

proc one_cell {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    puts "Error: $pattern matches [llength $cells] cells, not one"
    exit 1
  }
  return $cells
}

proc figure {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    puts "Error: no $what"
    exit 1
  }
  return $value
}

set config_stage [one_cell {u_cfg_reset.stages[0]*}]
set core_stage [one_cell {u_core_reset.stages[0]*}]
set request [one_cell {u_cfg_port.request$*}]
set request_stage [one_cell {u_cfg_port.u_request_sync.stages[0]*}]

# D_cfg: the bound, less its slack and the arrival at the port, is the path with the flop's setup. The port's
# arrival is its input delay counted from the registers' mean clock arrival.
set bound [expr {0.4 * $config_period + 0.5 * $period}]
set config_port [figure [get_property [get_ports cfg_rst_n] arrival_max_rise] "arrival at cfg_rst_n"]
set slack [figure [get_property [get_pins [get_full_name $config_stage]/D] slack_max] "slack at the first stage of cfg_rst_n"]
set d_cfg [expr {$bound - $slack - $config_port}]

# R: the crossing bound of one core period less its slack, from the launching edge with the setup
set slack [figure [get_property [get_pins [get_full_name $request_stage]/D] slack_max] "slack at the request synchronizer"]
set r [expr {$period - $slack}]

# D_core: the margin counts it as 0, its least value; the latest arrival is given beside it, since the reset
# ports have no hold check and so no earliest arrival
set core_port [figure [get_property [get_ports rst_n] arrival_max_rise] "arrival at rst_n"]
set core_d [get_pins [get_full_name $core_stage]/D]
set core_arrival [expr {max([figure [get_property $core_d arrival_max_rise] "arrival of rst_n"], \
  [figure [get_property $core_d arrival_max_fall] "arrival of rst_n"])}]
set d_core_latest [expr {$core_arrival - $core_port}]

# clock arrivals, late and early, with the corner's derates
foreach {name cell} [list config_stage $config_stage request $request core_stage $core_stage request_stage $request_stage] {
  set pin [get_pins [get_full_name $cell]/CLK]
  set late($name) [figure [get_property $pin arrival_max_rise] "clock arrival at [get_full_name $cell]"]
  set early($name) [figure [get_property $pin arrival_min_rise] "clock arrival at [get_full_name $cell]"]
}
# the cleared level leaves the request flop late against the configuration stage, and the core releases early
# at the request synchronizer against its own first stage
set skew [expr {($late(request) - $early(config_stage)) - ($early(request_stage) - $late(core_stage))}]

set margin [expr {2 * $period - $r - $d_cfg - $skew}]
set bound_margin [expr {0.5 * $period - $skew}]
puts [format "reset_paths %s period %.1f D_cfg %.1f R %.1f skew %.1f margin %.1f bound_margin %.1f D_core_latest %.1f" \
  $corner $period $d_cfg $r $skew $margin $bound_margin $d_core_latest]
puts [format "clock_arrivals %s config_stage %.1f/%.1f request %.1f/%.1f core_stage %.1f/%.1f request_stage %.1f/%.1f" \
  $corner $early(config_stage) $late(config_stage) $early(request) $late(request) $early(core_stage) \
  $late(core_stage) $early(request_stage) $late(request_stage)]
