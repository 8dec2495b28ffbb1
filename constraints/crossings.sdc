# clock crossings and asynchronous inputs
set crossing_bound [expr {min($core_period, $config_period)}]

# Register requests reach the core through a synchronizer, with their held address and data; the bound keeps
# the data's skew to the request under one period of the faster clock.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] $crossing_bound
# The synchronizer's first stage takes any phase of the request, so the crossing has no hold check.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Acknowledge and read data return through a synchronizer in cfg_clk; bounded as the requests are.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] $crossing_bound
# The return crossing has no hold check either, for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Each reset is an asynchronous input: it reaches its synchronizer, and forces its handshake outputs low at
# once. The bound gives both two periods of the reset's own clock, port budgets included.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {2 * $core_period}]
# The configuration reset is bounded in the same way, by its own clock.
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] [expr {2 * $config_period}]
# At power-up the configuration reset must clear the request level before the core's synchronizer, released
# by rst_n, samples it for the core's first take. So its path into its synchronizer's first stage, setup
# included, is bounded to half a core period after the port's input delay (specification, section Power-up).
# The bound stands once the tree is built, as the clock-path slew limit does: the path is the port's buffer and
# one flop, and before the tree the bound moved the timing-driven placement and the synthesis of the whole
# design for it (runs route-51 and sx-1).
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_cells {u_cfg_reset.stages[0]*}] \
    [expr {0.4 * $config_period + 0.5 * $core_period}]
}
# An asynchronous input has no hold relation to its clock.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
