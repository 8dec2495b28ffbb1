module sdp_dispatch #(
  parameter int LANES = 4,
  parameter int QUERY_DEPTH = 32,
  parameter int LANE_BITS = $clog2(LANES)
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      rst_n,

  // query stream
  input  logic                      qry_tvalid,
  output logic                      qry_tready,
  input  logic [63:0]               qry_tdata,
  input  logic                      qry_tlast,

  // load arbitration
  input  logic                      ld_tvalid,
  input  logic                      load_done,
  output logic                      load_grant,
  input  logic                      enable,

  // lanes
  output logic [LANES-1:0]          elem_valid,
  output logic [31:0]               elem_index,
  output logic [15:0]               elem_value,
  input  logic [LANES-1:0]          elem_ready,
  output logic                      qend_valid,
  output logic [LANES-1:0][7:0]     qend_count,
  input  logic [LANES-1:0]          lanes_idle,

  // query descriptors and credits
  output logic                      desc_valid,
  output logic [LANE_BITS-1:0]      desc_first_lane,
  output logic [15:0]               desc_tag,
  input  logic                      credit_return,

  // events and status
  output logic                      element_accepted,
  output logic                      stall_cycle,
  output logic                      queries_open
);

  localparam int COUNT_BITS = $clog2(QUERY_DEPTH + 1);

  logic                  ready;
  logic                  accept;
  logic                  at_boundary;
  logic                  at_boundary_next;
  logic [COUNT_BITS-1:0] open_count;
  logic [COUNT_BITS-1:0] open_count_next;
  logic                  load_wait;
  logic                  load_wait_next;
  logic                  recent_push;

  logic [1:0][64:0]      entry;
  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  head_valid;
  logic [63:0]           head_data;
  logic                  head_last;
  logic                  pop;

  // the rotation pointer is kept both binary, for the descriptor, and one-hot, for the short pop path to the lanes
  logic [LANE_BITS-1:0]  lane_next;
  logic [LANES-1:0]      lane_select;
  logic [LANES-1:0][7:0] lane_count;
  logic                  dispatch_first;
  logic [LANE_BITS-1:0]  first_lane;

  assign accept = qry_tvalid && ready;
  assign qry_tready = ready && rst_n;

  // open queries and load requests, as they stand after this edge
  assign at_boundary_next = accept ? qry_tlast : at_boundary;
  assign load_wait_next = (load_wait && !load_done) || (ld_tvalid && at_boundary_next);

  always_comb begin
    open_count_next = open_count;
    if (accept && at_boundary && !credit_return) begin
      open_count_next = open_count + 1'b1;
    end else if (credit_return && !(accept && at_boundary)) begin
      open_count_next = open_count - 1'b1;
    end
  end

  // skid buffer of two entries; the port writes the free entry at the write pointer, and a pop
  // moves only the read pointer, so neither the port nor the lanes reach the 65-bit data enables
  assign head_valid = count != 2'd0;
  assign head_data = entry[read_pointer][63:0];
  assign head_last = entry[read_pointer][64];
  assign pop = head_valid && (lane_select & elem_ready) != '0;
  assign count_next = count + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (count != 2'd2) begin
      entry[write_pointer] <= {qry_tlast, qry_tdata};
    end
  end

  // qry_tready is registered, so it is computed for the next cycle from this cycle's inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      at_boundary <= 1'b1;
      open_count <= '0;
      load_wait <= 1'b0;
      load_grant <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      recent_push <= 1'b0;
    end else begin
      ready <= enable && !load_wait_next && count_next != 2'd2 && (!at_boundary_next || open_count_next < COUNT_BITS'(QUERY_DEPTH));
      at_boundary <= at_boundary_next;
      open_count <= open_count_next;
      load_wait <= load_wait_next;
      // a lane's idle may show a push one cycle late, so the grant waits a cycle after the last push
      load_grant <= load_wait && !load_done && count == 2'd0 && !recent_push && lanes_idle == '1;
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
      recent_push <= pop;
    end
  end

  // element rotation: one rotation across queries, so element j of a query goes to lane (s + j) mod L
  assign elem_valid = head_valid ? lane_select & elem_ready : '0;
  assign elem_index = head_data[31:0];
  assign elem_value = head_data[47:32];
  assign qend_valid = pop && head_last;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      qend_count[i] = lane_count[i] + {7'd0, lane_select[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_next <= '0;
      lane_select <= LANES'(1);
      dispatch_first <= 1'b1;
      first_lane <= '0;
    end else if (pop) begin
      lane_next <= lane_next == LANE_BITS'(LANES - 1) ? '0 : lane_next + 1'b1;
      lane_select <= {lane_select[LANES-2:0], lane_select[LANES-1]};
      dispatch_first <= head_last;
      if (dispatch_first) begin
        first_lane <= lane_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (rst) begin
        lane_count[i] <= 8'd0;
      end else if (elem_valid[i]) begin
        lane_count[i] <= lane_count[i] + 8'd1;
      end
    end
  end

  // descriptor of each query, pushed after its last element
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= qend_valid;
    end
    if (qend_valid) begin
      desc_first_lane <= dispatch_first ? lane_next : first_lane;
      desc_tag <= head_data[63:48];
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      element_accepted <= 1'b0;
      stall_cycle <= 1'b0;
    end else begin
      element_accepted <= accept;
      stall_cycle <= qry_tvalid && !ready;
    end
  end

  assign queries_open = open_count != '0 || head_valid;

endmodule
