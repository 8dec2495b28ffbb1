# The simulator for the project's own checks: four states from all-X, four threads, cell timing off.
# $(call check_simulate_rtl,ARGUMENT_FILES,TOP,SEED) and $(call check_simulate_netlist,...) run one bench.
CHECK_SIMULATOR = poppy sim --threads 4 --timescale 1ns/1ps
check_simulate_rtl = $(CHECK_SIMULATOR) $(foreach file,$(1),-f $(file)) --top $(2) --seed $(3)
check_simulate_netlist = $(check_simulate_rtl) -nospecify
