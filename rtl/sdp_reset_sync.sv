module sdp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  // both edges of the port pass through all three stages, so assertion is synchronous too
  logic [2:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[1:0], rst_n};
  end

  assign rst = test_mode ? !rst_n : !stages[2];

endmodule
