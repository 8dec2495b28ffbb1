set constraints [file dirname [file normalize [info script]]]

# core period: the specification's 1.0 ns, or the 1.1 GHz grade's 909 ps from CORE_PERIOD_PS
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1000}]
set config_period 4000
source [file join $constraints clocks.sdc]

# Functional mode: scan shift and the reset bypass are off.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join $constraints derates.sdc]

# port budgets in functional mode
set query_budget 400
set load_budget 500
set score_budget 450
set register_budget 1600
source [file join $constraints ports.sdc]

source [file join $constraints crossings.sdc]
