// counters of the register block and the bench's model, preset together at the bench's preset_counters
module counter_preset;
  logic [31:0] start;

  initial begin
    if (!$value$plusargs("start=%h", start)) begin
      $fatal(1, "counter_preset: no +start=HEX");
    end
  end

  // Each carry flag takes the value that the register block keeps with that count: set while the lower
  // half is FFFF, or for the match count while it is FFF8 or above.
  always @(sdp_tb.preset_counters) begin
    sdp_tb.dut.u_regs.element_count = start;
    sdp_tb.dut.u_regs.element_wrap = start[15:0] == 16'hFFFF;
    sdp_tb.dut.u_regs.match_count = start;
    sdp_tb.dut.u_regs.match_wrap = start[15:3] == 13'h1FFF;
    sdp_tb.dut.u_regs.query_count = start;
    sdp_tb.dut.u_regs.query_wrap = start[15:0] == 16'hFFFF;
    sdp_tb.dut.u_regs.load_count = start;
    sdp_tb.dut.u_regs.load_wrap = start[15:0] == 16'hFFFF;
    sdp_tb.dut.u_regs.stall_count = start;
    sdp_tb.dut.u_regs.stall_wrap = start[15:0] == 16'hFFFF;
    sdp_tb.count_elements = start;
    sdp_tb.count_matches = start;
    sdp_tb.count_queries = start;
    sdp_tb.count_loads = start;
    sdp_tb.count_stalls = start;
    $display("counters preset to %08h", start);
  end
endmodule

bind sdp_tb counter_preset preset();
