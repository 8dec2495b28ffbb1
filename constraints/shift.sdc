set constraints [file dirname [file normalize [info script]]]

set core_period 10000
set config_period 10000
source [file join $constraints clocks.sdc]

# Scan shift: every clock gate is open, the SRAMs are idle and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join $constraints derates.sdc]

# Every port has 40% of its clock's period in scan shift.
set query_budget [expr {0.4 * $core_period}]
set load_budget [expr {0.4 * $core_period}]
set score_budget [expr {0.4 * $core_period}]
set register_budget [expr {0.4 * $config_period}]
source [file join $constraints ports.sdc]

source [file join $constraints crossings.sdc]
