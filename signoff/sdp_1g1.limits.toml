# Beihai-SDP at 1.1 GHz, one flat level: the specification's limits with the core clock of the faster grade

kind = "block"
kit = "asap7"
cells = 96000                       # twice the planned 48,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 1.8       # index SRAM
macro_mw.fakeram7_256x32 = 1.1      # value SRAM

# clocks: functional periods, then scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909                   # 1.1 GHz grade
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ports in func mode, by interface
[[timing.port]]
name = ["qry_*"]                    # query stream, west; the dispatcher abuts
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["ld_*"]                     # list load, north; the shared buffer is farther off
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["sc_*"]                     # score stream, west
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["cfg_*"]                    # register port on cfg_clk, south
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_*", "test_mode"]      # test access, 40% of the clock period each way
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drive and load of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# sustained workload: L/8 query elements per cycle
[[goal]]
figure = "throughput_per_peak"
value = "8.0 * bench_elements / (bench_lanes * bench_cycles)"
min = 0.99

# outline of the clock-gated RTL at 56% starting utilization, 1.4 : 1: core about 154.6 x 110.4 um
# (409 rows), die about 158.9 x 114.8 um; the outline never grows
[[goal]]
figure = "die_area_um2"
max = 18250

# power at TT on the sustained workload at 1.1 GHz: the standard cells' own (release 1.2: 16.0 mW), and the
# total with the SRAMs' assumed power (release 1.2: 52.3 mW)
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 12.5

[[goal]]
figure = "power_mw"
max = 40.0
