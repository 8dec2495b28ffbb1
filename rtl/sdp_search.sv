module sdp_search (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        element_valid,
  input  logic [31:0] element_index,
  input  logic [15:0] element_value,
  output logic        element_take,
  input  logic [63:0] word0_index,
  input  logic [9:0]  active_len,
  output logic        sram_read,
  output logic [7:0]  sram_addr,
  input  logic [63:0] sram_data,
  output logic        busy,
  output logic        decide_valid,
  output logic        decide_match,
  output logic [8:0]  decide_position,
  output logic [15:0] decide_value
);

  // phase selects the search served in this cycle
  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // read data register, clocked only after a read
  logic        read_issued;
  logic        data_clk;
  logic [63:0] data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= sram_read;
    end
  end

  sdp_clock_gate u_data_gate (
    .clk(clk),
    .enable(read_issued || rst),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= sram_data;
  end

  // state of the two searches
  logic [1:0]       searching;
  logic [1:0][7:0]  step;
  logic [1:0][7:0]  probe;
  logic [1:0][31:0] key;
  logic [1:0][15:0] value;
  logic [1:0]       reserved;
  logic [1:0]       hit;
  logic [1:0][8:0]  hit_position;

  // search of this phase
  logic        current_searching;
  logic [7:0]  current_step;
  logic [7:0]  current_probe;
  logic [31:0] current_key;
  logic [15:0] current_value;
  logic        current_reserved;
  logic        current_hit;
  logic [8:0]  current_hit_position;

  assign current_value = value[phase];
  assign current_reserved = reserved[phase];
  assign current_hit = hit[phase];
  assign current_hit_position = hit_position[phase];

  // The state that the probe loop reads for the search served next is
  // registered from the other search, which is stable in this cycle, so that
  // the phase mux stays out of the loop.
  always_ff @(posedge clk) begin
    if (rst) begin
      current_searching <= 1'b0;
    end else begin
      current_searching <= searching[!phase];
    end
  end

  always_ff @(posedge clk) begin
    current_step <= step[!phase];
    current_probe <= probe[!phase];
    current_key <= key[!phase];
  end

  // compares on the probed word
  logic at_most;
  logic equal_low;
  logic equal_high;

  // The at-most compare is written as a five-level prefix tree, so that
  // synthesis keeps it shallow however much slack it sees before layout.
  logic [31:0] greater [6];
  logic [31:0] equal [6];

  always_comb begin
    greater[0] = data[31:0] & ~current_key;
    equal[0] = ~(data[31:0] ^ current_key);
    for (int level = 1; level <= 5; level++) begin
      greater[level] = '0;
      equal[level] = '0;
      for (int i = 0; i < (32 >> level); i++) begin
        greater[level][i] = greater[level-1][2*i+1] || (equal[level-1][2*i+1] && greater[level-1][2*i]);
        equal[level][i] = equal[level-1][2*i+1] && equal[level-1][2*i];
      end
    end
  end

  assign at_most = !greater[5][0];
  assign equal_low = equal[5][0];
  assign equal_high = data[63:32] == current_key;

  // a search restarts in the cycle of its last compare
  logic last_probe;
  logic continuing;
  logic start;

  assign last_probe = current_searching && current_step[0];
  assign continuing = current_searching && !current_step[0];
  assign start = element_valid && (!current_searching || current_step[0]);
  assign element_take = start;

  // next probe address: only at_most arrives late, so it enters at the last gate
  logic [7:0] take_compare;
  logic [7:0] address_fixed;

  assign take_compare = start ? 8'd0 : current_step;
  assign address_fixed = start ? 8'h80 : (current_probe & ~current_step) | {1'b0, current_step[7:1]};
  assign sram_addr = address_fixed | (take_compare & {8{at_most}});
  assign sram_read = start || continuing;

  // word 0 is covered by the loader's copy
  logic word0_low;
  logic word0_high;

  assign word0_low = element_index == word0_index[31:0];
  assign word0_high = element_index == word0_index[63:32];

  // two searches, each clocked only in its own phase
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic slot_clk;

    sdp_clock_gate u_slot_gate (
      .clk(clk),
      .enable(rst || (phase == 1'(s) && (start || current_searching))),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    logic        slot_searching;
    logic [7:0]  slot_step;
    logic [7:0]  slot_probe;
    logic [31:0] slot_key;
    logic [15:0] slot_value;
    logic        slot_reserved;
    logic        slot_hit;
    logic [8:0]  slot_hit_position;

    always_ff @(posedge slot_clk) begin
      if (rst) begin
        slot_searching <= 1'b0;
      end else begin
        slot_searching <= start || continuing;
      end
    end

    always_ff @(posedge slot_clk) begin
      if (start) begin
        slot_step <= 8'h80;
        slot_probe <= 8'h80;
        slot_key <= element_index;
        slot_value <= element_value;
        slot_reserved <= element_index == 32'hFFFF_FFFF;
        slot_hit <= word0_low || word0_high;
        slot_hit_position <= {8'd0, word0_high};
      end else begin
        slot_step <= {1'b0, current_step[7:1]};
        slot_probe <= sram_addr;
        if (equal_low || equal_high) begin
          slot_hit <= 1'b1;
          slot_hit_position <= {current_probe, equal_high};
        end
      end
    end

    assign searching[s] = slot_searching;
    assign step[s] = slot_step;
    assign probe[s] = slot_probe;
    assign key[s] = slot_key;
    assign value[s] = slot_value;
    assign reserved[s] = slot_reserved;
    assign hit[s] = slot_hit;
    assign hit_position[s] = slot_hit_position;
  end

  // match decision after the last probe
  logic       found;
  logic [8:0] position;
  logic       list_nonempty;

  assign found = current_hit || equal_low || equal_high;
  assign position = (equal_low || equal_high) ? {current_probe, equal_high} : current_hit_position;
  assign list_nonempty = active_len != 10'd0;

  // Words that no load has written hold unknown data, and a search reads them only while the active length is 0.
  // The terms known from reset come first in the decision, so that such a word never turns a miss into a match.
  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
      decide_match <= 1'b0;
    end else begin
      decide_valid <= last_probe;
      decide_match <= last_probe && !current_reserved && list_nonempty && found && {1'b0, position} < active_len;
    end
  end

  always_ff @(posedge clk) begin
    decide_position <= position;
    decide_value <= current_value;
  end

  assign busy = |searching || decide_valid;

endmodule
