module sdp_score_out #(
  parameter int LANES = 4,
  parameter int DEPTH = 3 * LANES + 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        scan_en,

  // from the reducer
  input  logic        reserve,
  output logic        score_room,
  input  logic        meta_valid,
  input  logic [15:0] meta_tag,
  input  logic [15:0] meta_matches,
  input  logic        score_valid,
  input  logic [31:0] score,

  // score stream
  output logic        sc_tvalid,
  input  logic        sc_tready,
  output logic [63:0] sc_tdata,

  // events and status
  output logic        score_sent,
  output logic        scores_pending
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // A slot is reserved when the reducer starts a query. Its tag and match count are written the cycle
  // after, and its score when it leaves the adder chain. A slot is released a cycle after it is read,
  // which keeps sc_tready off the reservation count.
  logic [31:0]             meta_memory [DEPTH];
  logic [31:0]             score_memory [DEPTH];
  logic [POINTER_BITS-1:0] meta_pointer;
  logic [POINTER_BITS-1:0] score_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   reserved;
  logic [COUNT_BITS-1:0]   available;
  logic                    out_valid;
  logic                    out_valid_copy;
  logic                    load_out;
  logic                    take;
  logic                    taken;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return pointer == POINTER_BITS'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  // The pointers never pass the last entry. The read is clamped to it all the same, so that the pointer codes
  // past DEPTH - 1 select an entry and the read never returns an unknown value.
  logic [POINTER_BITS-1:0] read_entry;

  assign read_entry = {1'b0, read_pointer} < (POINTER_BITS+1)'(DEPTH) ? read_pointer : POINTER_BITS'(DEPTH - 1);

  // sc_tready arrives late. The data register's enable comes from a copy of out_valid, so that
  // its 64 loads stay off the net that steps the pointers and counts.
  assign load_out = !out_valid_copy || sc_tready;
  assign take = available != '0 && (!out_valid || sc_tready);
  assign score_room = reserved != COUNT_BITS'(DEPTH);

  // An entry's tag and match count, and its score, each have a clock gate enabled by their write.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic meta_clk;
    logic score_clk;

    sdp_clock_gate u_meta_gate (
      .clk(clk),
      .enable(rst || (meta_valid && meta_pointer == POINTER_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk(meta_clk)
    );

    sdp_clock_gate u_score_gate (
      .clk(clk),
      .enable(rst || (score_valid && score_pointer == POINTER_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk(score_clk)
    );

    logic [31:0] meta;
    logic [31:0] value;

    always_ff @(posedge meta_clk) begin
      meta <= {meta_matches, meta_tag};
    end

    always_ff @(posedge score_clk) begin
      value <= score;
    end

    assign meta_memory[i] = meta;
    assign score_memory[i] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_pointer <= '0;
      score_pointer <= '0;
      read_pointer <= '0;
      reserved <= '0;
      available <= '0;
    end else begin
      if (meta_valid) begin
        meta_pointer <= advance(meta_pointer);
      end
      if (score_valid) begin
        score_pointer <= advance(score_pointer);
      end
      if (take) begin
        read_pointer <= advance(read_pointer);
      end
      if (reserve && !taken) begin
        reserved <= reserved + 1'b1;
      end else if (taken && !reserve) begin
        reserved <= reserved - 1'b1;
      end
      if (score_valid && !take) begin
        available <= available + 1'b1;
      end else if (take && !score_valid) begin
        available <= available - 1'b1;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_valid_copy <= 1'b0;
      taken <= 1'b0;
      score_sent <= 1'b0;
    end else begin
      out_valid <= take || (out_valid && !sc_tready);
      out_valid_copy <= take || (out_valid && !sc_tready);
      taken <= take;
      score_sent <= out_valid && sc_tready;
    end
    if (load_out) begin
      sc_tdata <= {meta_memory[read_entry], score_memory[read_entry]};
    end
  end

  assign sc_tvalid = out_valid && rst_n;
  assign scores_pending = reserved != '0 || out_valid;

endmodule
