# core and configuration clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Once the tree is built, latencies come from the layout, and every pin of the clock network is held to the
# clock-pin limit, the SRAM clock pins included, whose Liberty allows far more. Before the tree the limit on the
# ideal clock nets moved the timing-driven placement, and the tree builder took it for its own slew bound.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
  set_max_transition 60 -clock_path [all_clocks]
}
