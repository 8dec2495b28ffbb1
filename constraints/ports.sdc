# drive and load
# Views for the top level are written without the drive, because a timing model would count the clock
# port's driver into every arc; the top level's own cells drive the block there.
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets count from the registers' mean clock arrival, which is the clock itself before the tree.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# query stream
set query_inputs [get_ports {qry_tvalid qry_tdata* qry_tlast}]
set_input_delay {*}$core -max $query_budget $query_inputs
set_input_delay {*}$core -min 0 $query_inputs
set_output_delay {*}$core -max $query_budget [get_ports qry_tready]
set_output_delay {*}$core -min 0 [get_ports qry_tready]

# list load
set load_inputs [get_ports {ld_tvalid ld_tdata* ld_tlast}]
set_input_delay {*}$core -max $load_budget $load_inputs
set_input_delay {*}$core -min 0 $load_inputs
set_output_delay {*}$core -max $load_budget [get_ports ld_tready]
set_output_delay {*}$core -min 0 [get_ports ld_tready]

# score stream
set score_outputs [get_ports {sc_tvalid sc_tdata*}]
set_input_delay {*}$core -max $score_budget [get_ports sc_tready]
set_input_delay {*}$core -min 0 [get_ports sc_tready]
set_output_delay {*}$core -max $score_budget $score_outputs
set_output_delay {*}$core -min 0 $score_outputs

# register port
set register_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$config -max $register_budget $register_inputs
set_input_delay {*}$config -min 0 $register_inputs
set_output_delay {*}$config -max $register_budget $register_outputs
set_output_delay {*}$config -min 0 $register_outputs

# resets
# The resets are asynchronous, and their bound stands with the crossings. The input delay, 40% of the
# clock's period as at a test port, is where that bound starts.
set_input_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$config -max [expr {0.4 * $config_period}] [get_ports cfg_rst_n]
set_input_delay {*}$config -min 0 [get_ports cfg_rst_n]

# test access, 40% of the period each way
# Chains 0 to 14 shift on clk and chain 15 on cfg_clk, so each scan port counts against its chain's clock.
set core_chains [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { format {scan_in[%d]} $chain }]
set core_test_inputs [get_ports [concat scan_en test_mode $core_chains]]
set core_test_outputs [get_ports [string map {scan_in scan_out} $core_chains]]
set core_test_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core -max $core_test_budget $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max $core_test_budget $core_test_outputs
set_output_delay {*}$core -min 0 $core_test_outputs

set config_test_budget [expr {0.4 * $config_period}]
set_input_delay {*}$config -max $config_test_budget [get_ports {scan_in[15]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$config -max $config_test_budget [get_ports {scan_out[15]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[15]}]
