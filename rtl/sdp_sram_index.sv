module sdp_sram_index (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  // hold the macro off during scan shift, which would otherwise write random words
  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(ce_in && !scan_en),
    .we_in(we_in && !scan_en),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule
