module sdp_regs #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // register access
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [5:0]       access_addr,
  input  logic [31:0]      access_wdata,
  output logic [31:0]      access_rdata,

  // control
  output logic             enable,
  output logic [9:0]       list_len,

  // events
  input  logic             element_accepted,
  input  logic [LANES-1:0] match_pulse,
  input  logic             score_sent,
  input  logic             load_done,
  input  logic             load_error,
  input  logic             stall_cycle,

  // status
  input  logic             loading,
  input  logic             queries_open,
  input  logic [LANES-1:0] lanes_idle,
  input  logic             scores_pending,
  input  logic [9:0]       active_len
);

  localparam logic [31:0] IDENTITY = {16'h5D50, 8'd1, 8'(LANES)};

  localparam logic [5:0] ID = 6'd0;
  localparam logic [5:0] CTRL = 6'd1;
  localparam logic [5:0] LIST_LEN = 6'd2;
  localparam logic [5:0] STATUS = 6'd3;
  localparam logic [5:0] ELEMENTS = 6'd4;
  localparam logic [5:0] MATCHES = 6'd5;
  localparam logic [5:0] QUERIES = 6'd6;
  localparam logic [5:0] LOADS = 6'd7;
  localparam logic [5:0] STALLS = 6'd8;

  // write decode
  logic       write;
  logic       write_ctrl;
  logic       write_list_len;
  logic       write_status;
  logic       clear;
  logic [9:0] list_len_written;

  assign write = access_valid && access_write;
  assign write_ctrl = write && access_addr == CTRL;
  assign write_list_len = write && access_addr == LIST_LEN;
  assign write_status = write && access_addr == STATUS;
  assign clear = write_ctrl && access_wdata[1];
  assign list_len_written = access_wdata > 32'd512 ? 10'd512 : access_wdata[9:0];

  // register file
  logic file_clk;
  logic load_error_flag;

  sdp_clock_gate u_file_gate (
    .clk(clk),
    .enable(rst || write || load_error),
    .test_enable(scan_en),
    .gated_clk(file_clk)
  );

  always_ff @(posedge file_clk) begin
    if (rst) begin
      enable <= 1'b0;
      list_len <= 10'd0;
      load_error_flag <= 1'b0;
    end else begin
      if (write_ctrl) begin
        enable <= access_wdata[0];
      end
      if (write_list_len) begin
        list_len <= list_len_written;
      end
      if (load_error) begin
        load_error_flag <= 1'b1;
      end else if (write_status && access_wdata[0]) begin
        load_error_flag <= 1'b0;
      end
    end
  end

  // counters
  logic [2:0]  matches_now;
  logic [31:0] element_count;
  logic [31:0] match_count;
  logic [31:0] query_count;
  logic [31:0] load_count;
  logic [31:0] stall_count;
  logic        element_clk;
  logic        match_clk;
  logic        query_clk;
  logic        load_clk;
  logic        stall_clk;

  always_comb begin
    matches_now = 3'd0;
    for (int i = 0; i < LANES; i++) begin
      matches_now = matches_now + {2'd0, match_pulse[i]};
    end
  end

  sdp_clock_gate u_element_gate (
    .clk(clk),
    .enable(rst || clear || element_accepted),
    .test_enable(scan_en),
    .gated_clk(element_clk)
  );

  sdp_clock_gate u_match_gate (
    .clk(clk),
    .enable(rst || clear || match_pulse != '0),
    .test_enable(scan_en),
    .gated_clk(match_clk)
  );

  sdp_clock_gate u_query_gate (
    .clk(clk),
    .enable(rst || clear || score_sent),
    .test_enable(scan_en),
    .gated_clk(query_clk)
  );

  sdp_clock_gate u_load_gate (
    .clk(clk),
    .enable(rst || clear || load_done),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  sdp_clock_gate u_stall_gate (
    .clk(clk),
    .enable(rst || clear || stall_cycle),
    .test_enable(scan_en),
    .gated_clk(stall_clk)
  );

  // Each gate opens only for its own event, a clear or the reset, so the counters need no hold mux.
  // The upper half of every count steps on a flag registered when the lower half is about to wrap,
  // which keeps a 32-bit carry chain out of one cycle.
  logic        element_wrap;
  logic        match_wrap;
  logic        query_wrap;
  logic        load_wrap;
  logic        stall_wrap;
  logic        match_carry;
  logic [15:0] match_low;

  // matches add up to one a lane, so the lower half of that count wraps only from its top eight values
  assign match_carry = match_wrap && {1'b0, match_count[2:0]} + {1'b0, matches_now} >= 4'd8;
  assign match_low = match_count[15:0] + {13'd0, matches_now};

  always_ff @(posedge element_clk) begin
    if (rst || clear) begin
      element_count <= 32'd0;
      element_wrap <= 1'b0;
    end else begin
      element_count[15:0] <= element_count[15:0] + 16'd1;
      element_count[31:16] <= element_count[31:16] + {15'd0, element_wrap};
      element_wrap <= element_count[15:0] == 16'hFFFE;
    end
  end

  always_ff @(posedge query_clk) begin
    if (rst || clear) begin
      query_count <= 32'd0;
      query_wrap <= 1'b0;
    end else begin
      query_count[15:0] <= query_count[15:0] + 16'd1;
      query_count[31:16] <= query_count[31:16] + {15'd0, query_wrap};
      query_wrap <= query_count[15:0] == 16'hFFFE;
    end
  end

  always_ff @(posedge load_clk) begin
    if (rst || clear) begin
      load_count <= 32'd0;
      load_wrap <= 1'b0;
    end else begin
      load_count[15:0] <= load_count[15:0] + 16'd1;
      load_count[31:16] <= load_count[31:16] + {15'd0, load_wrap};
      load_wrap <= load_count[15:0] == 16'hFFFE;
    end
  end

  always_ff @(posedge stall_clk) begin
    if (rst || clear) begin
      stall_count <= 32'd0;
      stall_wrap <= 1'b0;
    end else begin
      stall_count[15:0] <= stall_count[15:0] + 16'd1;
      stall_count[31:16] <= stall_count[31:16] + {15'd0, stall_wrap};
      stall_wrap <= stall_count[15:0] == 16'hFFFE;
    end
  end

  always_ff @(posedge match_clk) begin
    if (rst || clear) begin
      match_count <= 32'd0;
      match_wrap <= 1'b0;
    end else begin
      match_count[15:0] <= match_low;
      match_count[31:16] <= match_count[31:16] + {15'd0, match_carry};
      match_wrap <= match_low[15:3] == 13'h1FFF;
    end
  end

  // read
  logic busy;

  assign busy = queries_open || lanes_idle != '1 || scores_pending;

  always_comb begin
    case (access_addr)
      ID: access_rdata = IDENTITY;
      CTRL: access_rdata = {31'd0, enable};
      LIST_LEN: access_rdata = {22'd0, list_len};
      STATUS: access_rdata = {6'd0, active_len, 13'd0, busy, loading, load_error_flag};
      ELEMENTS: access_rdata = element_count;
      MATCHES: access_rdata = match_count;
      QUERIES: access_rdata = query_count;
      LOADS: access_rdata = load_count;
      STALLS: access_rdata = stall_count;
      default: access_rdata = 32'd0;
    endcase
  end

endmodule
