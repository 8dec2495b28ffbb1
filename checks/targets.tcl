# outline
set core_aspect 1.4
set core_aspect_tolerance 0.01
set start_utilization 0.56
# the outline is rounded to whole sites and rows
set start_utilization_tolerance 0.005

# spares: a share of the placed cells, and the reach from any row site to a cluster's centre
set spare_share_min 0.009
set spare_reach_um 25.0

# pins by edge, the first matching pattern gives the side
set pin_sides {
  qry_* west
  sc_* west
  ld_* north
  cfg_* south
  clk south
  rst_n south
  scan_* south
  test_mode south
}

# srams: one row along the north edge, lane 0 at the west, each slice index then value
set sram_slice {fakeram_256x64 fakeram7_256x32}
set sram_orientations {fakeram_256x64 R180 fakeram7_256x32 MX}
set sram_lanes 4
# The floorplan keeps 1.08 um of every sram free of rows and cells for the pin wires.
set sram_halo_um 1.08
# The row is moved down until the lowest address pin sits on an M4 track, so the north edge may be short of
# the core's by up to one M4 pitch.
set flush_tolerance_um 0.144

# scan: chains by clock, balance of the core chains, reset synchronizer depth
set scan_chains {clk 15 cfg_clk 1}
set scan_length_spread 0.10
set reset_ports {rst_n cfg_rst_n}
set reset_sync_stages 3

# routing: signal and clock wires stay below the power layers
set signal_layers {M1 M2 M3 M4 M5 M6 M7}

# threshold flavours, share of standard cells
set slvt_max_pct 35
