module sdp_reduce #(
  parameter int LANES = 4,
  parameter int QUERY_DEPTH = 32,
  parameter int LANE_BITS = $clog2(LANES)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // partial FIFO heads of the lanes
  input  logic [LANES-1:0]       part_valid,
  input  logic [LANES-1:0][31:0] part_sum,
  input  logic [LANES-1:0][15:0] part_matches,
  output logic                   part_pop,

  // query descriptors from the dispatcher
  input  logic                   desc_valid,
  input  logic [LANE_BITS-1:0]   desc_first_lane,
  input  logic [15:0]            desc_tag,
  output logic                   credit_return,

  // score FIFO
  input  logic                   score_room,
  output logic                   reserve,
  output logic                   meta_valid,
  output logic [15:0]            meta_tag,
  output logic [15:0]            meta_matches,
  output logic                   score_valid,
  output logic [31:0]            score
);

  localparam int POINTER_BITS = $clog2(QUERY_DEPTH);
  localparam int CHAIN = 3 * (LANES - 1);

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return pointer == POINTER_BITS'(QUERY_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  // codes past the last entry are never reached, but still select one, as in the lanes' FIFOs
  function automatic logic [POINTER_BITS-1:0] entry_of(input logic [POINTER_BITS-1:0] pointer);
    return {1'b0, pointer} < (POINTER_BITS+1)'(QUERY_DEPTH) ? pointer : POINTER_BITS'(QUERY_DEPTH - 1);
  endfunction

  // descriptor FIFO; it can never overflow, since it holds only open queries
  logic [LANE_BITS-1:0]    first_lane_memory [QUERY_DEPTH];
  logic [15:0]             tag_memory [QUERY_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   desc_count;
  logic [LANE_BITS-1:0]    first_lane;
  logic                    start;

  // one clock gate an entry, enabled by the entry's write
  for (genvar i = 0; i < QUERY_DEPTH; i++) begin : g_desc
    logic entry_clk;

    sdp_clock_gate u_entry_gate (
      .clk(clk),
      .enable(rst || (desc_valid && write_pointer == POINTER_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [LANE_BITS-1:0] first;
    logic [15:0]          tag;

    always_ff @(posedge entry_clk) begin
      first <= desc_first_lane;
      tag <= desc_tag;
    end

    assign first_lane_memory[i] = first;
    assign tag_memory[i] = tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      desc_count <= '0;
    end else begin
      if (desc_valid) begin
        write_pointer <= advance(write_pointer);
      end
      if (start) begin
        read_pointer <= advance(read_pointer);
      end
      if (desc_valid && !start) begin
        desc_count <= desc_count + 1'b1;
      end else if (start && !desc_valid) begin
        desc_count <= desc_count - 1'b1;
      end
    end
  end

  assign first_lane = first_lane_memory[entry_of(read_pointer)];

  // a query starts once every lane holds its partial and the score FIFO has a slot for it
  assign start = part_valid == '1 && desc_count != '0 && score_room;
  assign part_pop = start;
  assign reserve = start;

  // logical lane i is physical lane (s + i) mod L
  logic [LANES-1:0][31:0] operand;
  logic [LANES-1:0][15:0] lane_matches;

  logic [LANES-1:0][31:0] rotated;

  always_comb begin
    rotated = part_sum;
    for (int j = 0; j < LANES; j++) begin
      if (first_lane == LANE_BITS'(j)) begin
        for (int i = 0; i < LANES; i++) begin
          rotated[i] = part_sum[(j + i) % LANES];
        end
      end
    end
  end

  // the operands, tag and match counts load when a query starts
  logic start_clk;

  sdp_clock_gate u_start_gate (
    .clk(clk),
    .enable(rst || start),
    .test_enable(scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    operand <= rotated;
    meta_tag <= tag_memory[entry_of(read_pointer)];
    lane_matches <= part_matches;
  end

  // the partial FIFO heads arrive late in the cycle, so the match counts are summed after their register
  always_comb begin
    meta_matches = 16'd0;
    for (int i = 0; i < LANES; i++) begin
      meta_matches = meta_matches + lane_matches[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      meta_valid <= start;
      credit_return <= start;
    end
  end

  // adder chain, left to right; operand i + 1 waits 3 i cycles for the sum before it
  logic [LANES-2:0][31:0] chain_sum;

  sdp_fp32_add u_add_first (
    .clk(clk),
    .a(operand[0]),
    .b(operand[1]),
    .a_zero(operand[0][30:23] == 8'd0),
    .b_zero(operand[1][30:23] == 8'd0),
    .sum(chain_sum[0])
  );

  for (genvar k = 1; k < LANES - 1; k++) begin : g_chain
    logic [3*k-1:0][31:0] delay;

    always_ff @(posedge clk) begin
      delay <= {delay[3*k-2:0], operand[k+1]};
    end

    sdp_fp32_add u_add (
      .clk(clk),
      .a(chain_sum[k-1]),
      .b(delay[3*k-1]),
      .a_zero(chain_sum[k-1][30:23] == 8'd0),
      .b_zero(delay[3*k-1][30:23] == 8'd0),
      .sum(chain_sum[k])
    );
  end

  logic [CHAIN-1:0] chain_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_valid <= '0;
    end else begin
      chain_valid <= {chain_valid[CHAIN-2:0], meta_valid};
    end
  end

  assign score_valid = chain_valid[CHAIN-1];
  assign score = chain_sum[LANES-2];

endmodule
