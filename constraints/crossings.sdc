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
# An asynchronous input has no hold relation to its clock.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
