module sdp_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         scan_en,

  // list stream
  input  logic         ld_tvalid,
  output logic         ld_tready,
  // bits 63:48 of each entry are not used by the list format
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] ld_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ld_tlast,

  // control
  input  logic         enable,
  input  logic         load_grant,
  input  logic [9:0]   list_len,
  output logic         load_done,
  output logic         load_error,
  output logic         loading,

  // list state
  output logic [9:0]   active_len,
  output logic [63:0]  word0_index,

  // load bus, registered
  output logic         load_write,
  output logic [7:0]   load_addr,
  output logic [63:0]  load_index_word,
  output logic [31:0]  load_value_word
);

  localparam logic [31:0] PAD_INDEX = 32'hFFFF_FFFF;
  localparam logic [15:0] PAD_VALUE = 16'd0;

  logic       ready;
  logic       active;
  logic [8:0] beat_count;
  logic       data_done;
  logic       tlast_seen;
  logic [8:0] write_count;
  logic       gated_clk;

  sdp_clock_gate u_gate (
    .clk(clk),
    .enable(rst || load_grant || active || load_write),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // slots of the next beat, from registered state only
  logic [9:0]  length;
  logic [10:0] slot_low;
  logic        low_valid;
  logic        high_valid;
  logic        last_expected;

  assign length = active ? active_len : list_len;
  assign slot_low = {1'b0, beat_count, 1'b0};
  assign low_valid = slot_low < {1'b0, length};
  assign high_valid = slot_low + 11'd1 < {1'b0, length};
  assign last_expected = slot_low + 11'd2 >= {1'b0, length};

  // beats and writes
  logic accept;
  logic data_write;
  logic pad_write;
  logic early_last;
  logic missing_last;
  logic tlast_seen_next;

  assign accept = ld_tvalid && ready;
  assign data_write = accept && !data_done;
  assign pad_write = data_done && write_count != 9'd256;
  assign early_last = data_write && ld_tlast && !last_expected;
  assign missing_last = data_write && !ld_tlast && last_expected;
  assign tlast_seen_next = tlast_seen || (accept && ld_tlast);
  assign load_done = tlast_seen && write_count == 9'd256;
  assign loading = active && write_count != 9'd256;
  assign ld_tready = ready && rst_n;

  always_ff @(posedge gated_clk) begin
    if (rst || load_done) begin
      active <= 1'b0;
      beat_count <= 9'd0;
      data_done <= 1'b0;
      tlast_seen <= 1'b0;
      write_count <= 9'd0;
    end else begin
      if (accept) begin
        active <= 1'b1;
      end
      if (data_write) begin
        beat_count <= beat_count + 9'd1;
      end
      if (data_write && (ld_tlast || last_expected)) begin
        data_done <= 1'b1;
      end
      tlast_seen <= tlast_seen_next;
      if (data_write || pad_write) begin
        write_count <= write_count + 9'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ready <= 1'b0;
      load_write <= 1'b0;
      load_error <= 1'b0;
      active_len <= 10'd0;
      word0_index <= {PAD_INDEX, PAD_INDEX};
    end else begin
      ready <= load_grant && enable && !tlast_seen_next && !load_done;
      load_write <= data_write || pad_write;
      load_error <= early_last || missing_last;
      if (accept && !active) begin
        active_len <= list_len;
      end
      if (load_write && load_addr == 8'd0) begin
        word0_index <= load_index_word;
      end
    end
  end

  // the port feeds the bus registers through the padding mux alone, whose selects are registered
  always_ff @(posedge gated_clk) begin
    load_addr <= write_count[7:0];
    if (!data_done) begin
      load_index_word[31:0] <= low_valid ? ld_tdata[31:0] : PAD_INDEX;
      load_index_word[63:32] <= high_valid ? ld_tdata[95:64] : PAD_INDEX;
      load_value_word[15:0] <= low_valid ? ld_tdata[47:32] : PAD_VALUE;
      load_value_word[31:16] <= high_valid ? ld_tdata[111:96] : PAD_VALUE;
    end else begin
      load_index_word <= {PAD_INDEX, PAD_INDEX};
      load_value_word <= {PAD_VALUE, PAD_VALUE};
    end
  end

endmodule
