module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] words [0:255];

  // a write replaces the word, and the read port returns the old word
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= words[addr_in];
      if (we_in === 1'b1) begin
        words[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        words[addr_in] <= 'x;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
