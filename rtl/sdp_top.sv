module sdp_top #(
  parameter int LANES = 4
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // query stream
  input  logic         qry_tvalid,
  output logic         qry_tready,
  input  logic [63:0]  qry_tdata,
  input  logic         qry_tlast,

  // score stream
  output logic         sc_tvalid,
  input  logic         sc_tready,
  output logic [63:0]  sc_tdata,

  // list load
  input  logic         ld_tvalid,
  output logic         ld_tready,
  input  logic [127:0] ld_tdata,
  input  logic         ld_tlast,

  // register port
  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  // scan_in feeds only the chains that are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Open-query depth: the credits that a stream of one-element queries at L/8 elements a cycle holds at
  // the start of a burst, with eight cycles to spare for a pause of the reducer. Derived in the
  // specification, section Flow control.
  localparam int CREDIT_HOLD = 35;
  localparam int PAUSE_MARGIN = 8;
  localparam int QUERY_DEPTH = (LANES * (CREDIT_HOLD + PAUSE_MARGIN) + 7) / 8;
  localparam int LANE_BITS = $clog2(LANES);

  // scan chains are stitched in the layout
  assign scan_out = 16'd0;

  // resets
  logic rst;
  logic cfg_rst;

  sdp_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  sdp_reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst(cfg_rst)
  );

  // register port and registers
  logic        access_valid;
  logic        access_write;
  logic [5:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        enable;
  logic [9:0]  list_len;

  sdp_cfg_port u_cfg_port (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_rst(cfg_rst),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .clk(clk),
    .rst(rst),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  logic             element_accepted;
  logic [LANES-1:0] match_pulse;
  logic             score_sent;
  logic             load_done;
  logic             load_error;
  logic             stall_cycle;
  logic             loading;
  logic             queries_open;
  logic [LANES-1:0] lanes_idle;
  logic             scores_pending;
  logic [9:0]       active_len;

  sdp_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .enable(enable),
    .list_len(list_len),
    .element_accepted(element_accepted),
    .match_pulse(match_pulse),
    .score_sent(score_sent),
    .load_done(load_done),
    .load_error(load_error),
    .stall_cycle(stall_cycle),
    .loading(loading),
    .queries_open(queries_open),
    .lanes_idle(lanes_idle),
    .scores_pending(scores_pending),
    .active_len(active_len)
  );

  // list loader
  logic        load_grant;
  logic [63:0] word0_index;
  logic        load_write;
  logic [7:0]  load_addr;
  logic [63:0] load_index_word;
  logic [31:0] load_value_word;

  sdp_loader u_loader (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ld_tvalid(ld_tvalid),
    .ld_tready(ld_tready),
    .ld_tdata(ld_tdata),
    .ld_tlast(ld_tlast),
    .enable(enable),
    .load_grant(load_grant),
    .list_len(list_len),
    .load_done(load_done),
    .load_error(load_error),
    .loading(loading),
    .active_len(active_len),
    .word0_index(word0_index),
    .load_write(load_write),
    .load_addr(load_addr),
    .load_index_word(load_index_word),
    .load_value_word(load_value_word)
  );

  // dispatcher
  logic [LANES-1:0]       elem_valid;
  logic [31:0]            elem_index;
  logic [15:0]            elem_value;
  logic [LANES-1:0]       elem_ready;
  logic                   qend_valid;
  logic [LANES-1:0][7:0]  qend_count;
  logic                   desc_valid;
  logic [LANE_BITS-1:0]   desc_first_lane;
  logic [15:0]            desc_tag;
  logic                   credit_return;

  sdp_dispatch #(
    .LANES(LANES),
    .QUERY_DEPTH(QUERY_DEPTH)
  ) u_dispatch (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .qry_tvalid(qry_tvalid),
    .qry_tready(qry_tready),
    .qry_tdata(qry_tdata),
    .qry_tlast(qry_tlast),
    .ld_tvalid(ld_tvalid),
    .load_done(load_done),
    .load_grant(load_grant),
    .enable(enable),
    .elem_valid(elem_valid),
    .elem_index(elem_index),
    .elem_value(elem_value),
    .elem_ready(elem_ready),
    .qend_valid(qend_valid),
    .qend_count(qend_count),
    .lanes_idle(lanes_idle),
    .desc_valid(desc_valid),
    .desc_first_lane(desc_first_lane),
    .desc_tag(desc_tag),
    .credit_return(credit_return),
    .element_accepted(element_accepted),
    .stall_cycle(stall_cycle),
    .queries_open(queries_open)
  );

  // lanes
  logic [LANES-1:0]       part_valid;
  logic [LANES-1:0][31:0] part_sum;
  logic [LANES-1:0][15:0] part_matches;
  logic                   part_pop;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    sdp_lane #(
      .QUERY_DEPTH(QUERY_DEPTH)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .elem_valid(elem_valid[i]),
      .elem_index(elem_index),
      .elem_value(elem_value),
      .elem_ready(elem_ready[i]),
      .qend_valid(qend_valid),
      .qend_count(qend_count[i]),
      .part_valid(part_valid[i]),
      .part_sum(part_sum[i]),
      .part_matches(part_matches[i]),
      .part_pop(part_pop),
      .load_write(load_write),
      .load_addr(load_addr),
      .load_index_word(load_index_word),
      .load_value_word(load_value_word),
      .word0_index(word0_index),
      .active_len(active_len),
      .idle(lanes_idle[i]),
      .match_pulse(match_pulse[i])
    );
  end

  // reduction and score stream
  logic        score_room;
  logic        reserve;
  logic        meta_valid;
  logic [15:0] meta_tag;
  logic [15:0] meta_matches;
  logic        score_valid;
  logic [31:0] score;

  sdp_reduce #(
    .LANES(LANES),
    .QUERY_DEPTH(QUERY_DEPTH)
  ) u_reduce (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .part_valid(part_valid),
    .part_sum(part_sum),
    .part_matches(part_matches),
    .part_pop(part_pop),
    .desc_valid(desc_valid),
    .desc_first_lane(desc_first_lane),
    .desc_tag(desc_tag),
    .credit_return(credit_return),
    .score_room(score_room),
    .reserve(reserve),
    .meta_valid(meta_valid),
    .meta_tag(meta_tag),
    .meta_matches(meta_matches),
    .score_valid(score_valid),
    .score(score)
  );

  sdp_score_out #(
    .LANES(LANES)
  ) u_score_out (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .reserve(reserve),
    .score_room(score_room),
    .meta_valid(meta_valid),
    .meta_tag(meta_tag),
    .meta_matches(meta_matches),
    .score_valid(score_valid),
    .score(score),
    .sc_tvalid(sc_tvalid),
    .sc_tready(sc_tready),
    .sc_tdata(sc_tdata),
    .score_sent(score_sent),
    .scores_pending(scores_pending)
  );

endmodule
