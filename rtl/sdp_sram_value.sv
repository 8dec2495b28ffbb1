module sdp_sram_value (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  // hold the macro off during scan shift, which would otherwise write random words
  fakeram7_256x32 u_macro (
    .clk(clk),
    .ce_in(ce_in && !scan_en),
    .we_in(we_in && !scan_en),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule
