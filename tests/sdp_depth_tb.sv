module sdp_depth_tb;

  import sdp_tb_arith::*;

  localparam int CAPACITY = 512;
  localparam int LOAD_WRITES = 256;
  localparam int CFG_TIMEOUT = 200;
  localparam int DRAIN_TIMEOUT = 20000;
  localparam int STREAM_QUERIES = 4000;
  localparam int HELD_WATCH = 400;
  localparam int PAUSE_PERIOD = 201;

  // credit hold of a one-element query that matches, at a burst and in a stream at L/8
  localparam int BURST_HOLD = 35;
  localparam int STEADY_HOLD = 32;

  // edges from the first score taken to the first query accepted, once the credits have held the queries
  localparam int RESUME_EDGES = 4;

  localparam logic [5:0] REG_ID = 6'd0;
  localparam logic [5:0] REG_CTRL = 6'd1;
  localparam logic [5:0] REG_LIST_LEN = 6'd2;
  localparam logic [5:0] REG_ELEMENTS = 6'd4;
  localparam logic [5:0] REG_QUERIES = 6'd6;
  localparam logic [5:0] REG_STALLS = 6'd8;

  // run settings; +inject names a fault of the bench's own model, for its self-test
  string test_name = "stream";
  string inject = "";
  int    seed = 1;
  real   period_ns = 1.0;
  real   cfg_period_ns = 4.0;

  // ports
  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         qry_tvalid = 1'b0;
  logic         qry_tready;
  logic [63:0]  qry_tdata = 64'd0;
  logic         qry_tlast = 1'b0;
  logic         sc_tvalid;
  logic         sc_tready = 1'b0;
  logic [63:0]  sc_tdata;
  logic         ld_tvalid = 1'b0;
  logic         ld_tready;
  logic [127:0] ld_tdata = 128'd0;
  logic         ld_tlast = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_ack;
  logic         cfg_write = 1'b0;
  logic [5:0]   cfg_addr = 6'd0;
  logic [31:0]  cfg_wdata = 32'd0;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = 16'd0;
  logic [15:0]  scan_out;

  sdp_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .qry_tvalid (qry_tvalid),
    .qry_tready (qry_tready),
    .qry_tdata  (qry_tdata),
    .qry_tlast  (qry_tlast),
    .sc_tvalid  (sc_tvalid),
    .sc_tready  (sc_tready),
    .sc_tdata   (sc_tdata),
    .ld_tvalid  (ld_tvalid),
    .ld_tready  (ld_tready),
    .ld_tdata   (ld_tdata),
    .ld_tlast   (ld_tlast),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // results
  int    error_count = 0;
  string first_error = "";
  bit    finished = 1'b0;

  function automatic void finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $error("bench failed: %s", first_error);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    $display("%0.3f ns ERROR %s", $realtime, message);
    if (error_count >= 20) begin
      finish_bench();
    end
  endfunction

  // open-query depth by lane count
  int lanes = 4;

  function automatic int query_depth();
    case (lanes)
      3: return 16;
      4: return 22;
      5: return 28;
      default: return 0;
    endcase
  endfunction

  // the credit of a query is free for a new query this many edges before its score can first be taken
  function automatic int score_to_credit();
    return 3 * lanes - 2;
  endfunction

  // the cycles of reducer pause that the credits carry in a stream at L/8 beyond the steady hold
  function automatic int pause_margin();
    return 8 * query_depth() / lanes - STEADY_HOLD;
  endfunction

  // With sc_tready high, the score slots in use are those of the starts at the last 3L edges, 3L x L/8 in a
  // stream at L/8. With sc_tready low the reducer fills the rest of the 3L + 1 at L/8 and then waits.
  function automatic int score_fill();
    return (8 * (3 * lanes + 1) - 3 * lanes * lanes + lanes - 1) / lanes;
  endfunction

  // list in use
  logic [31:0] list_index [CAPACITY];
  logic [15:0] list_value [CAPACITY];
  int          active_len = 0;

  // model of the open query and of the scores due
  int          query_position = 0;
  int          query_matches = 0;
  logic [31:0] partials [8];
  logic [63:0] expected_scores [$];
  longint      credit_edges [$];
  longint      query_first_edge = 0;
  bit          score_faulted = 1'b0;

  // stimulus
  logic [64:0] query_source [$];
  longint      query_offer [$];
  logic [128:0] load_source [$];
  int          query_gap_percent = 0;
  int          score_ready_percent = 100;

  // port monitor
  longint cycle = 0;
  bit     query_taken = 1'b0;
  bit     load_taken = 1'b0;
  longint accepted_elements = 0;
  longint accepted_queries = 0;
  longint sent_scores = 0;
  longint port_stalls = 0;
  longint first_accept_edge = -1;
  longint last_accept_edge = -1;
  longint last_ready_edge = -1;
  bit     measuring_holds = 1'b0;
  longint longest_hold = 0;
  bit     resuming = 1'b0;
  longint resume_score_edge = -1;
  longint resume_accept_edge = -1;

  // arithmetic of one element and of a query's end

  function automatic void find_entry(input logic [31:0] key, output bit hit, output logic [15:0] value);
    hit = 1'b0;
    value = 16'd0;
    if (key == 32'hFFFF_FFFF) begin
      return;
    end
    for (int position = 0; position < active_len; position++) begin
      if (list_index[position] == key) begin
        hit = 1'b1;
        value = list_value[position];
        return;
      end
    end
  endfunction

  function automatic void accept_element(input logic [63:0] data, input logic last);
    bit          hit;
    logic [15:0] entry_value;
    logic [31:0] score;
    int          lane;

    if (query_position == 0) begin
      query_first_edge = cycle;
    end
    find_entry(data[31:0], hit, entry_value);
    lane = query_position % lanes;
    if (hit) begin
      partials[lane] = fp32_sum(partials[lane], bf16_product(data[47:32], entry_value));
      query_matches++;
    end
    query_position++;
    if (last) begin
      score = partials[0];
      for (int k = 1; k < lanes; k++) begin
        score = fp32_sum(score, partials[k]);
      end
      if (inject == "score" && !score_faulted) begin
        score[0] = !score[0];
        score_faulted = 1'b1;
      end
      expected_scores.push_back({query_matches[15:0], data[63:48], score});
      credit_edges.push_back(query_first_edge);
      for (int k = 0; k < 8; k++) begin
        partials[k] = 32'd0;
      end
      query_position = 0;
      query_matches = 0;
      accepted_queries++;
    end
  endfunction

  // a score with no query outstanding is compared with an unknown value, so it fails as a wrong score
  function automatic void accept_score(input logic [63:0] data);
    logic [63:0] expected;
    longint      hold;
    expected = 'x;
    hold = 0;
    if (expected_scores.size() > 0) begin
      expected = expected_scores.pop_front();
      hold = cycle - score_to_credit() - credit_edges.pop_front();
    end
    if (data !== expected) begin
      fail($sformatf("score %0d is %016h, expected %016h", sent_scores, data, expected));
    end
    if (measuring_holds && hold > longest_hold) begin
      longest_hold = hold;
    end
    sent_scores++;
  endfunction

  // core clock edge

  always @(posedge clk) begin
    cycle++;
    query_taken = 1'b0;
    load_taken = 1'b0;
    if (rst_n === 1'b1) begin
      if (qry_tready === 1'b1) begin
        last_ready_edge = cycle;
      end
      if (qry_tvalid === 1'b1 && qry_tready !== 1'b1) begin
        port_stalls++;
      end
      if (qry_tvalid === 1'b1 && qry_tready === 1'b1) begin
        accept_element(qry_tdata, qry_tlast);
        accepted_elements++;
        if (first_accept_edge < 0) begin
          first_accept_edge = cycle;
        end
        last_accept_edge = cycle;
        query_taken = 1'b1;
        if (resuming && resume_accept_edge < 0) begin
          resume_accept_edge = cycle;
        end
      end
      if (ld_tvalid === 1'b1 && ld_tready === 1'b1) begin
        load_taken = 1'b1;
      end
      if (sc_tvalid === 1'b1 && sc_tready === 1'b1) begin
        accept_score(sc_tdata);
        if (resuming && resume_score_edge < 0) begin
          resume_score_edge = cycle;
        end
      end
    end
  end

  // stream drivers, which change inputs at the falling edge

  always @(negedge clk) begin
    if (qry_tvalid && !query_taken) begin
      qry_tvalid <= 1'b1;
    end else if (query_source.size() > 0 && cycle >= query_offer[0] && $urandom_range(99) >= query_gap_percent) begin
      {qry_tlast, qry_tdata} <= query_source.pop_front();
      void'(query_offer.pop_front());
      qry_tvalid <= 1'b1;
    end else begin
      qry_tvalid <= 1'b0;
    end
  end

  always @(negedge clk) begin
    if (ld_tvalid && !load_taken) begin
      ld_tvalid <= 1'b1;
    end else if (load_source.size() > 0) begin
      {ld_tlast, ld_tdata} <= load_source.pop_front();
      ld_tvalid <= 1'b1;
    end else begin
      ld_tvalid <= 1'b0;
    end
  end

  always @(negedge clk) begin
    sc_tready <= $urandom_range(99) < score_ready_percent;
  end

  // register port

  task automatic cfg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    read_data = 32'd0;
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited <= CFG_TIMEOUT);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for register %0d", address));
      finish_bench();
    end
    read_data = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited <= CFG_TIMEOUT);
    if (cfg_ack !== 1'b0) begin
      fail("cfg_ack stayed high after cfg_req fell");
      finish_bench();
    end
  endtask

  task automatic write_register(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    cfg_access(1'b0, address, 32'd0, data);
    if (data !== expected) begin
      fail($sformatf("%s reads %08h, expected %08h", what, data, expected));
    end
  endtask

  // reset, lane count and enable

  task automatic start_engine();
    logic [31:0] id;
    #(16.0 + $urandom_range(8));
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_access(1'b0, REG_ID, 32'd0, id);
    lanes = int'(id[7:0]);
    $display("lanes %0d", lanes);
    if (query_depth() == 0) begin
      fail($sformatf("no open-query depth is specified at %0d lanes", lanes));
      finish_bench();
    end
    write_register(REG_CTRL, 32'd1);
  endtask

  // list of even indices, so that every odd key misses

  task automatic load_list(input int length);
    logic [31:0] key;

    key = 32'(2 * $urandom_range(500));
    for (int position = 0; position < CAPACITY; position++) begin
      list_index[position] = position < length ? key : 32'hFFFF_FFFF;
      list_value[position] = position < length ? {1'($urandom), 8'($urandom_range(134, 120)), 7'($urandom)} : 16'd0;
      key = key + 32'(2 * $urandom_range(40, 1));
    end
    write_register(REG_LIST_LEN, 32'(length));
    for (int beat = 0; beat < (length + 1) / 2; beat++) begin
      load_source.push_back({beat == (length + 1) / 2 - 1, 16'd0, list_value[2 * beat + 1], list_index[2 * beat + 1],
                             16'd0, list_value[2 * beat], list_index[2 * beat]});
    end
    active_len = length;
    while (load_source.size() > 0 || ld_tvalid) begin
      @(negedge clk);
    end
    wait_cycles(LOAD_WRITES + 20);
  endtask

  function automatic logic [31:0] list_key(input bit hit);
    logic [31:0] key;
    key = list_index[$urandom_range(active_len - 1)];
    return hit ? key : key + 32'd1;
  endfunction

  function automatic logic [15:0] random_value();
    return {1'($urandom), 8'($urandom_range(134, 120)), 7'($urandom)};
  endfunction

  function automatic void push_query(input int length, input int hit_percent, input longint offer_cycle);
    logic [15:0] tag;
    tag = 16'($urandom);
    for (int element = 0; element < length; element++) begin
      query_source.push_back({element == length - 1, tag, random_value(), list_key($urandom_range(99) < hit_percent)});
      query_offer.push_back(offer_cycle);
    end
  endfunction

  // waiting

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_drained(input string where);
    int waited;
    waited = 0;
    while (query_source.size() > 0 || qry_tvalid || expected_scores.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > DRAIN_TIMEOUT) begin
        fail($sformatf("%s: %0d elements unsent and %0d scores missing", where, query_source.size(),
                       expected_scores.size()));
        finish_bench();
      end
    end
    wait_cycles(20);
  endtask

  task automatic check_counters(input string where);
    expect_register(REG_ELEMENTS, 32'(accepted_elements), {where, ", ELEMENTS"});
    expect_register(REG_QUERIES, 32'(sent_scores), {where, ", QUERIES"});
  endtask

  // burst and sustained stream of one-element queries that all match

  task automatic test_stream();
    longint burst_longest;
    longint stream_start;
    longint window;
    real    ratio;

    start_engine();
    load_list(CAPACITY);
    score_ready_percent = 100;
    wait_cycles(4);

    // a burst that fills both searches of every lane
    measuring_holds = 1'b1;
    for (int query = 0; query < 2 * lanes; query++) begin
      push_query(1, 100, cycle);
    end
    wait_drained("burst");
    burst_longest = longest_hold;

    // the stream, offered at L/8 elements a cycle
    write_register(REG_CTRL, 32'd3);
    wait_cycles(4);
    accepted_elements = 0;
    sent_scores = 0;
    port_stalls = 0;
    first_accept_edge = -1;
    longest_hold = 0;
    stream_start = cycle + 4;
    for (int query = 0; query < STREAM_QUERIES; query++) begin
      push_query(1, 100, stream_start + 8 * query / lanes);
    end

    // Over its second half, sc_tready falls for long enough to pause the reducer for the whole of the
    // margin that the credits leave over the steady hold. The period is not a multiple of 8, so the
    // pauses meet the stream at every phase. Holds are measured only before the first pause.
    while (accepted_elements < STREAM_QUERIES / 2) begin
      @(negedge clk);
    end
    measuring_holds = 1'b0;
    $display("stream: sc_tready low for %0d cycles in every %0d, a reducer pause of %0d cycles", score_fill() +
             pause_margin(), PAUSE_PERIOD, pause_margin());
    while (query_source.size() > PAUSE_PERIOD) begin
      score_ready_percent = 0;
      wait_cycles(score_fill() + pause_margin());
      score_ready_percent = 100;
      wait_cycles(PAUSE_PERIOD - score_fill() - pause_margin());
    end
    wait_drained("stream");

    window = last_accept_edge - first_accept_edge + 1;
    ratio = 8.0 * accepted_elements / (lanes * window);
    $display("stream: %0d one-element queries accepted in %0d cycles, %0.4f of L/8", accepted_elements, window, ratio);
    $display("longest credit hold: %0d cycles after a burst of %0d queries, %0d cycles in the stream", burst_longest,
             2 * lanes, longest_hold);
    if (ratio < 0.99) begin
      fail($sformatf("the stream reached %0.4f of L/8", ratio));
    end
    if (port_stalls != 0) begin
      fail($sformatf("qry_tready low in %0d cycles of the stream with qry_tvalid high", port_stalls));
    end
    if (burst_longest > BURST_HOLD) begin
      fail($sformatf("a query of the burst held its credit %0d cycles, over the specification's %0d", burst_longest,
                     BURST_HOLD));
    end
    if (longest_hold > STEADY_HOLD) begin
      fail($sformatf("a query of the stream held its credit %0d cycles, over the specification's %0d", longest_hold,
                     STEADY_HOLD));
    end
    expect_register(REG_STALLS, 32'd0, "STALLS after the stream");
    check_counters("stream");
  endtask

  // queries held by the credits while sc_tready is low

  task automatic test_credits();
    int     expected;
    int     queries;
    longint watch_start;

    start_engine();
    load_list(300);
    score_ready_percent = 0;
    wait_cycles(4);

    expected = query_depth() + 3 * lanes + 2;
    if (inject == "count") begin
      expected++;
    end
    queries = expected + 3 * lanes;
    for (int query = 0; query < queries; query++) begin
      push_query(1, 70, cycle);
    end
    while (cycle < first_accept_edge + expected + 200 || first_accept_edge < 0) begin
      @(negedge clk);
    end
    watch_start = cycle;
    last_ready_edge = -1;
    wait_cycles(HELD_WATCH);
    $display("credits: %0d one-element queries accepted with sc_tready low, the specification gives %0d",
             accepted_queries, expected);
    if (accepted_queries != expected) begin
      fail($sformatf("%0d queries accepted with sc_tready low, expected %0d", accepted_queries, expected));
    end
    if (last_ready_edge >= 0) begin
      fail($sformatf("qry_tready high %0d cycles into the %0d that should hold the queries", last_ready_edge - watch_start,
                     HELD_WATCH));
    end

    resuming = 1'b1;
    score_ready_percent = 100;
    wait_drained("credits");
    $display("credits: first score taken at edge %0d, next query accepted at edge %0d", resume_score_edge,
             resume_accept_edge);
    if (resume_accept_edge - resume_score_edge != RESUME_EDGES) begin
      fail($sformatf("a query accepted %0d edges after the first score was taken, expected %0d",
                     resume_accept_edge - resume_score_edge, RESUME_EDGES));
    end
    check_counters("credits");
  endtask

  // queries well past the depth, so that every pointer sized by it wraps

  task automatic test_wrap();
    int queries;
    int length;
    int kind;

    start_engine();
    load_list($urandom_range(400, 100));
    queries = 3 * query_depth() + 5;
    query_gap_percent = 20;
    score_ready_percent = 70;
    for (int query = 0; query < queries; query++) begin
      kind = $urandom_range(3);
      length = kind == 3 ? $urandom_range(24, 2 * lanes) : $urandom_range(2 * lanes, 1);
      push_query(length, kind == 0 ? 0 : 50, cycle);
    end

    // the partial FIFOs fill while sc_tready is low
    wait_cycles(60);
    score_ready_percent = 0;
    wait_cycles(400);
    score_ready_percent = 70;
    wait_drained("wrap");
    $display("wrap: %0d queries of %0d elements scored past a depth of %0d", sent_scores, accepted_elements,
             query_depth());
    check_counters("wrap");
  endtask

  task automatic run_test();
    case (test_name)
      "stream": test_stream();
      "credits": test_credits();
      "wrap": test_wrap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("inject=%s", inject));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    for (int k = 0; k < 8; k++) begin
      partials[k] = 32'd0;
    end
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #0.113;
        forever begin
          #(cfg_period_ns / 2.0);
          cfg_clk = ~cfg_clk;
        end
      end
      begin
        #(200_000.0 * period_ns);
        fail("watchdog: the run took too long");
        finish_bench();
      end
      begin
        run_test();
        finish_bench();
      end
    join_none
  end

endmodule
