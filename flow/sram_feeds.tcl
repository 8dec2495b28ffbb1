# The tree net that fed each SRAM's clock gate in release 1.4 (layout route-34), named by the tree buffer at
# whose input the gate took its clock. The tree is built alike, so the names hold.
set release_1_4_feeds {
  g_lane[0].u_lane.u_index.u_macro clkbuf_leaf_65_clk
  g_lane[0].u_lane.u_value.u_macro clkbuf_leaf_16_clk
  g_lane[1].u_lane.u_index.u_macro clkbuf_leaf_87_clk
  g_lane[1].u_lane.u_value.u_macro clkbuf_leaf_31_clk
  g_lane[2].u_lane.u_index.u_macro clkbuf_leaf_143_clk
  g_lane[2].u_lane.u_value.u_macro clkbuf_leaf_33_clk
  g_lane[3].u_lane.u_index.u_macro clkbuf_7_24__f_clk
  g_lane[3].u_lane.u_value.u_macro clkbuf_6_34__f_clk
}
