module sdp_sram_index (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  // The macro takes the clock only in the cycles that it is enabled, the condition that drives ce_in. The layout
  // places this gate where the SRAM's clock leaves the tree.
  logic macro_clk;

  sdp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(rst || ce_in),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  // hold the macro off during scan shift, which would otherwise write random words
  fakeram_256x64 u_macro (
    .clk(macro_clk),
    .ce_in(ce_in && !scan_en),
    .we_in(we_in && !scan_en),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule
