module sdp_tb;

  import sdp_tb_arith::*;

  localparam int MAX_LANES = 8;
  localparam int CAPACITY = 512;
  localparam int SPARE_ENTRIES = 64;
  localparam logic [31:0] PAD_INDEX = 32'hFFFF_FFFF;
  localparam logic [31:0] ID_VALUE = 32'h5D50_0100;
  localparam int ISOLATED_LATENCY = 41;
  localparam int ISOLATED_MISS_LATENCY = 38;
  localparam int MATCH_COUNT_LATENCY = 19;
  localparam int WRITE_LATENCY = 4;
  localparam int RELEASE_EDGES = 3;
  localparam int PENDING_EDGES = 3;
  localparam int WINDOW_EDGES = 3;
  localparam int COUNT_WRAP = 65536;
  localparam int CASE_LINES = 4096;
  localparam int CFG_TIMEOUT = 200;
  localparam int DRAIN_TIMEOUT = 40000;

  localparam logic [5:0] REG_ID = 6'd0;
  localparam logic [5:0] REG_CTRL = 6'd1;
  localparam logic [5:0] REG_LIST_LEN = 6'd2;
  localparam logic [5:0] REG_STATUS = 6'd3;
  localparam logic [5:0] REG_ELEMENTS = 6'd4;
  localparam logic [5:0] REG_MATCHES = 6'd5;
  localparam logic [5:0] REG_QUERIES = 6'd6;
  localparam logic [5:0] REG_LOADS = 6'd7;
  localparam logic [5:0] REG_STALLS = 6'd8;

  // run settings
  string test_name = "random";
  int seed = 1;
  real period_ns = 1.0;
  real cfg_period_ns = 4.0;
  real cfg_phase_ns = 0.113;
  real first_reset_ns = 16.0;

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

  // engine state as seen from the ports
  int          lanes = 4;
  logic [31:0] list_index [0:CAPACITY-1];
  logic [15:0] list_value [0:CAPACITY-1];
  int          active_len = 0;
  int          model_list_len = 0;
  bit          model_enable = 1'b0;
  bit          model_load_error = 1'b0;
  bit          enable_off_known = 1'b1;
  longint      count_elements = 0;
  longint      count_matches = 0;
  longint      count_queries = 0;
  longint      count_loads = 0;
  longint      count_stalls = 0;

  // pending counts and error flags, by edge
  longint      match_edges [$];
  longint      load_edges [$];
  longint      error_edges [$];

  // timed clears
  longint      clear_edge = -1;
  longint      status_clear_edge = -1;
  bit          write_timed = 1'b0;

  // open query
  bit          query_open = 1'b0;
  int          query_position = 0;
  int          query_matches = 0;
  logic [31:0] partials [0:MAX_LANES-1];

  // load in progress
  bit          load_active = 1'b0;
  int          load_beats = 0;
  int          load_data_beats = 0;
  int          load_expected_beats = 1;
  longint      load_first_cycle = -100000;
  longint      load_last_cycle = -100000;
  longint      load_paused_cycles = 0;
  longint      load_writes_end = -100000;

  // expected scores
  logic [63:0] expected_scores [$];
  logic [63:0] case_scores [$];
  bit          case_checking = 1'b0;
  logic [63:0] score_log [$];
  bit          score_logging = 1'b0;

  // stimulus
  logic [64:0]  query_source [$];
  logic [128:0] load_source [$];
  int           query_gap_percent = 0;
  int           load_gap_percent = 0;
  int           score_ready_percent = 100;
  longint       query_release_cycle = 0;
  longint       load_release_cycle = 0;
  longint       score_release_cycle = 0;
  bit           keep_offers = 1'b0;

  // monitor state
  longint      cycle = 0;
  longint      release_cycle = 0;
  int          release_hold = 0;
  bit          query_taken = 1'b0;
  bit          load_taken = 1'b0;
  bit          load_waiting = 1'b0;
  bit          tlast_taken = 1'b0;
  bit          score_held = 1'b0;
  logic [63:0] score_held_data = 64'd0;
  longint      last_accept_cycle = 0;
  longint      last_beat_cycle = -1;
  longint      last_score_cycle = -1;
  longint      stall_start_cycle = -1;
  bit          stall_previous = 1'b0;
  longint      score_rise_cycle = 0;
  bit          score_valid_previous = 1'b0;
  bit          window_open = 1'b0;
  longint      window_first_cycle = -1;
  longint      window_last_cycle = -1;
  longint      window_elements = 0;

  // register port state
  bit          cfg_busy = 1'b0;
  bit          cfg_abort = 1'b0;
  bit          cfg_ack_allowed = 1'b0;
  longint      cfg_edges = 0;
  longint      cfg_release_edge = 0;

  initial begin
    for (int position = 0; position < CAPACITY; position++) begin
      list_index[position] = PAD_INDEX;
      list_value[position] = 16'd0;
    end
    for (int lane = 0; lane < MAX_LANES; lane++) begin
      partials[lane] = 32'd0;
    end
  end

  // arithmetic of one element and of a query's end

  function automatic void find_entry(input logic [31:0] key, output bit hit, output logic [15:0] value);
    hit = 1'b0;
    value = 16'd0;
    if (key == PAD_INDEX) begin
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

    find_entry(data[31:0], hit, entry_value);
    lane = query_position % lanes;
    if (hit) begin
      partials[lane] = fp32_sum(partials[lane], bf16_product(data[47:32], entry_value));
      query_matches++;
      match_edges.push_back(cycle + MATCH_COUNT_LATENCY);
    end
    count_elements++;
    query_position++;
    query_open = 1'b1;
    if (last) begin
      score = partials[0];
      for (int k = 1; k < lanes; k++) begin
        score = fp32_sum(score, partials[k]);
      end
      expected_scores.push_back({query_matches[15:0], data[63:48], score});
      for (int k = 0; k < MAX_LANES; k++) begin
        partials[k] = 32'd0;
      end
      query_position = 0;
      query_matches = 0;
      query_open = 1'b0;
    end
  endfunction

  function automatic void accept_beat(input logic [127:0] data, input logic last);
    if (!load_active) begin
      load_active = 1'b1;
      active_len = model_list_len;
      load_data_beats = (active_len + 1) / 2;
      load_expected_beats = active_len == 0 ? 1 : load_data_beats;
      load_beats = 0;
      load_first_cycle = cycle;
      load_paused_cycles = 0;
      load_writes_end = cycle + 256;
      for (int position = 0; position < CAPACITY; position++) begin
        list_index[position] = PAD_INDEX;
        list_value[position] = 16'd0;
      end
    end
    // the padding follows the last written beat, one word a cycle
    if (load_beats < load_expected_beats) begin
      load_writes_end = cycle + 256 - load_beats;
      if (last ? load_beats < load_expected_beats - 1 : load_beats == load_expected_beats - 1) begin
        error_edges.push_back(cycle + 1);
      end
    end
    if (load_beats < load_data_beats) begin
      list_index[2 * load_beats] = data[31:0];
      list_value[2 * load_beats] = data[47:32];
      if (2 * load_beats + 1 < active_len) begin
        list_index[2 * load_beats + 1] = data[95:64];
        list_value[2 * load_beats + 1] = data[111:96];
      end
    end
    load_beats++;
    if (last) begin
      load_active = 1'b0;
      load_last_cycle = cycle;
      load_edges.push_back(cycle + 1 > load_writes_end ? cycle + 1 : load_writes_end);
    end
  endfunction

  function automatic void accept_score(input logic [63:0] data);
    logic [63:0] expected;
    if (expected_scores.size() == 0) begin
      fail($sformatf("score %016h sent with no query outstanding", data));
      return;
    end
    expected = expected_scores.pop_front();
    if (data !== expected) begin
      fail($sformatf("score %016h, expected %016h (score %08h tag %04h matches %0d)", data, expected,
                     expected[31:0], expected[47:32], expected[63:48]));
    end
    if (case_checking) begin
      if (case_scores.size() == 0) begin
        fail("more scores than the case file lists");
      end else begin
        expected = case_scores.pop_front();
        if (data !== expected) begin
          fail($sformatf("score %016h, case file expects %016h", data, expected));
        end
      end
    end
    if (score_logging) begin
      score_log.push_back(data);
    end
    count_queries++;
  endfunction

  // core clock edge

  always @(posedge clk) begin
    bit query_accept;
    bit load_accept;
    bit score_accept;

    cycle++;
    if (!model_enable) begin
      load_paused_cycles++;
    end
    query_taken = 1'b0;
    load_taken = 1'b0;

    // counts due at this edge, then a clear that takes effect at it
    while (match_edges.size() > 0 && match_edges[0] <= cycle) begin
      void'(match_edges.pop_front());
      count_matches++;
    end
    while (load_edges.size() > 0 && load_edges[0] <= cycle) begin
      void'(load_edges.pop_front());
      count_loads++;
    end
    if (cycle == clear_edge) begin
      count_elements = 0;
      count_matches = 0;
      count_queries = 0;
      count_loads = 0;
      count_stalls = 0;
    end
    if (cycle == status_clear_edge) begin
      model_load_error = 1'b0;
    end
    while (error_edges.size() > 0 && error_edges[0] <= cycle) begin
      void'(error_edges.pop_front());
      model_load_error = 1'b1;
    end

    if (rst_n !== 1'b1) begin
      if (qry_tready !== 1'b0 || ld_tready !== 1'b0 || sc_tvalid !== 1'b0) begin
        fail($sformatf("handshake outputs not low during the core reset (qry_tready %b ld_tready %b sc_tvalid %b)",
                       qry_tready, ld_tready, sc_tvalid));
      end
      release_hold = test_mode ? 0 : RELEASE_EDGES;
      load_waiting = 1'b0;
      tlast_taken = 1'b0;
      score_held = 1'b0;
      score_valid_previous = 1'b0;
    end else begin
      // release of the core reset
      if (release_hold > 0 && (qry_tready !== 1'b0 || ld_tready !== 1'b0 || sc_tvalid !== 1'b0)) begin
        fail($sformatf("handshake output high at edge %0d after rst_n rose, before the release (qry_tready %b ld_tready %b sc_tvalid %b)",
                       RELEASE_EDGES + 1 - release_hold, qry_tready, ld_tready, sc_tvalid));
      end
      if (cycle > release_cycle + 8) begin
        if ($isunknown({qry_tready, ld_tready, sc_tvalid})) begin
          fail($sformatf("unknown handshake output after reset (qry_tready %b ld_tready %b sc_tvalid %b)",
                         qry_tready, ld_tready, sc_tvalid));
        end
      end

      // stream rules
      if (qry_tready === 1'b1 && ld_tready === 1'b1) begin
        fail("qry_tready and ld_tready high in the same cycle");
      end
      if (enable_off_known && (qry_tready === 1'b1 || ld_tready === 1'b1)) begin
        fail($sformatf("ready high while CTRL.ENABLE is 0 (qry_tready %b ld_tready %b)", qry_tready, ld_tready));
      end
      if (load_waiting && qry_tready === 1'b1) begin
        fail("qry_tready high in the cycle after ld_tvalid was seen with no query open");
      end
      if (tlast_taken && ld_tready === 1'b1) begin
        fail("ld_tready high in the cycle after ld_tlast was accepted");
      end
      if (score_held) begin
        if (sc_tvalid !== 1'b1) begin
          fail("sc_tvalid dropped before the score was taken");
        end else if (sc_tdata !== score_held_data) begin
          fail($sformatf("sc_tdata changed from %016h to %016h before it was taken", score_held_data, sc_tdata));
        end
      end

      query_accept = qry_tvalid === 1'b1 && qry_tready === 1'b1;
      load_accept = ld_tvalid === 1'b1 && ld_tready === 1'b1;
      score_accept = sc_tvalid === 1'b1 && sc_tready === 1'b1;

      if (qry_tvalid === 1'b1 && qry_tready !== 1'b1 && release_hold == 0) begin
        count_stalls++;
        if (!stall_previous) begin
          stall_start_cycle = cycle;
        end
      end
      stall_previous = qry_tvalid === 1'b1 && qry_tready !== 1'b1;

      if (query_accept) begin
        if (load_active) begin
          fail("query element accepted during a list load");
        end
        if (cycle - load_first_cycle < 256) begin
          fail($sformatf("query element accepted %0d cycles after the first beat of a load, before its 256 writes",
                         cycle - load_first_cycle));
        end
        accept_element(qry_tdata, qry_tlast);
        query_taken = 1'b1;
        last_accept_cycle = cycle;
        if (window_open) begin
          if (window_first_cycle < 0) begin
            window_first_cycle = cycle;
          end
          window_last_cycle = cycle;
          window_elements++;
        end
      end

      tlast_taken = 1'b0;
      if (load_accept) begin
        if (query_open) begin
          fail("list beat accepted while a query is open");
        end
        accept_beat(ld_tdata, ld_tlast);
        last_beat_cycle = cycle;
        load_taken = 1'b1;
        tlast_taken = ld_tlast;
      end

      load_waiting = ld_tvalid === 1'b1 && !query_open;

      if (sc_tvalid === 1'b1 && !score_valid_previous) begin
        score_rise_cycle = cycle;
      end
      score_valid_previous = sc_tvalid === 1'b1;
      if (score_accept) begin
        accept_score(sc_tdata);
        last_score_cycle = cycle;
      end
      score_held = sc_tvalid === 1'b1 && sc_tready !== 1'b1;
      score_held_data = sc_tdata;
      if (release_hold > 0) begin
        release_hold--;
      end
    end
  end

  // stream drivers, which change inputs at the falling edge

  always @(negedge clk) begin
    if (qry_tvalid && !query_taken) begin
      qry_tvalid <= 1'b1;
    end else if ((rst_n || keep_offers) && query_source.size() > 0 && cycle >= query_release_cycle
                 && $urandom_range(99) >= query_gap_percent) begin
      {qry_tlast, qry_tdata} <= query_source.pop_front();
      qry_tvalid <= 1'b1;
    end else begin
      qry_tvalid <= 1'b0;
    end
  end

  always @(negedge clk) begin
    if (ld_tvalid && !load_taken) begin
      ld_tvalid <= 1'b1;
    end else if ((rst_n || keep_offers) && load_source.size() > 0 && cycle >= load_release_cycle
                 && $urandom_range(99) >= load_gap_percent) begin
      {ld_tlast, ld_tdata} <= load_source.pop_front();
      ld_tvalid <= 1'b1;
    end else begin
      ld_tvalid <= 1'b0;
    end
  end

  always @(negedge clk) begin
    sc_tready <= $urandom_range(99) < score_ready_percent && cycle >= score_release_cycle;
  end

  // configuration clock edge

  always @(posedge cfg_clk) begin
    cfg_edges++;
    if (cfg_rst_n !== 1'b1) begin
      if (cfg_ack !== 1'b0) begin
        fail("cfg_ack not low during the configuration reset");
      end
    end else begin
      if (cfg_edges > cfg_release_edge + 8 && $isunknown(cfg_ack)) begin
        fail("cfg_ack unknown after the configuration reset");
      end
      if (cfg_ack === 1'b1 && !cfg_ack_allowed) begin
        fail("cfg_ack high with no request outstanding");
      end
    end
  end

  // model of a register write, applied when it is acknowledged, except the clears of a timed write, which the
  // monitor applies at their edge
  function automatic void apply_write(input logic [5:0] address, input logic [31:0] data);
    case (address)
      REG_CTRL: begin
        model_enable = data[0];
        if (!data[0]) begin
          enable_off_known = 1'b1;
        end
        if (data[1] && !write_timed) begin
          count_elements = 0;
          count_matches = 0;
          count_queries = 0;
          count_loads = 0;
          count_stalls = 0;
        end
      end
      REG_LIST_LEN: begin
        model_list_len = data[9:0] > 10'd512 ? 512 : int'(data[9:0]);
      end
      REG_STATUS: begin
        if (data[0] && !write_timed) begin
          model_load_error = 1'b0;
        end
      end
      default: begin
      end
    endcase
  endfunction

  task automatic cfg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    int waited;
    read_data = 32'd0;
    completed = 1'b0;
    while (cfg_busy) begin
      @(negedge cfg_clk);
    end
    cfg_busy = 1'b1;
    @(negedge cfg_clk);
    while (cfg_rst_n !== 1'b1) begin
      @(negedge cfg_clk);
    end
    cfg_abort = 1'b0;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    cfg_ack_allowed = 1'b1;
    if (write && address == REG_CTRL && data[0]) begin
      enable_off_known = 1'b0;
    end

    // acknowledge
    waited = 0;
    while (!cfg_abort) begin
      @(posedge cfg_clk);
      if (cfg_abort || cfg_ack === 1'b1) begin
        break;
      end
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("no cfg_ack for the %s of register %0d", write ? "write" : "read", address));
        cfg_abort = 1'b1;
      end
    end
    if (cfg_abort) begin
      cfg_req = 1'b0;
      cfg_busy = 1'b0;
      return;
    end
    read_data = cfg_rdata;
    if (write) begin
      apply_write(address, data);
    end else if ($isunknown(read_data)) begin
      fail($sformatf("cfg_rdata %h unknown for register %0d", read_data, address));
    end

    // release
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    waited = 0;
    while (!cfg_abort) begin
      @(posedge cfg_clk);
      if (cfg_abort || cfg_ack === 1'b0) begin
        break;
      end
      if (!write && cfg_rdata !== read_data) begin
        fail($sformatf("cfg_rdata of register %0d changed while cfg_ack was high", address));
      end
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fail("cfg_ack stayed high after cfg_req fell");
        cfg_abort = 1'b1;
      end
    end
    cfg_ack_allowed = cfg_abort ? cfg_ack_allowed : 1'b0;
    completed = !cfg_abort;
    cfg_busy = 1'b0;
  endtask

  task automatic write_register(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          completed;
    cfg_access(1'b1, address, data, ignored, completed);
    if (!completed) begin
      fail($sformatf("write of register %0d did not complete", address));
    end
  endtask

  task automatic read_register(input logic [5:0] address, output logic [31:0] data);
    bit completed;
    cfg_access(1'b0, address, 32'd0, data, completed);
    if (!completed) begin
      fail($sformatf("read of register %0d did not complete", address));
    end
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %0d reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  function automatic logic [31:0] expected_status(input bit busy, input bit loading);
    return {6'd0, 10'(active_len), 13'd0, busy, loading, model_load_error};
  endfunction

  // resets

  task automatic core_reset_assert();
    rst_n = 1'b0;
    if (!keep_offers) begin
      qry_tvalid = 1'b0;
      ld_tvalid = 1'b0;
      query_source.delete();
      load_source.delete();
    end
    expected_scores.delete();
    case_scores.delete();
    query_open = 1'b0;
    query_position = 0;
    query_matches = 0;
    for (int k = 0; k < MAX_LANES; k++) begin
      partials[k] = 32'd0;
    end
    load_active = 1'b0;
    load_first_cycle = -100000;
    load_last_cycle = -100000;
    load_writes_end = -100000;
    active_len = 0;
    model_list_len = 0;
    model_enable = 1'b0;
    model_load_error = 1'b0;
    enable_off_known = 1'b1;
    count_elements = 0;
    count_matches = 0;
    count_queries = 0;
    count_loads = 0;
    count_stalls = 0;
    match_edges.delete();
    load_edges.delete();
    error_edges.delete();
    #0.001;
    if (qry_tready !== 1'b0 || ld_tready !== 1'b0 || sc_tvalid !== 1'b0) begin
      fail("handshake outputs not forced low at once by rst_n");
    end
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic cfg_reset_assert();
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_abort = 1'b1;
    cfg_ack_allowed = 1'b0;
    #0.001;
    if (cfg_ack !== 1'b0) begin
      fail("cfg_ack not forced low at once by cfg_rst_n");
    end
  endtask

  task automatic cfg_reset_release();
    cfg_rst_n = 1'b1;
    cfg_release_edge = cfg_edges;
  endtask

  task automatic core_reset_pulse(input real length_ns);
    core_reset_assert();
    #(length_ns - 0.001);
    core_reset_release();
  endtask

  task automatic cfg_reset_pulse(input real length_ns);
    cfg_reset_assert();
    #(length_ns - 0.001);
    cfg_reset_release();
  endtask

  task automatic both_reset_pulse(input real length_ns);
    fork
      core_reset_pulse(length_ns);
      cfg_reset_pulse(length_ns);
    join
  endtask

  // a point between clock edges, away from both clocks' edges
  task automatic between_edges();
    @(negedge clk);
    #(period_ns * 0.2);
  endtask

  // waiting

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  function automatic bit is_quiet();
    longint settle;
    // the 256 writes pause while ENABLE is 0
    settle = load_writes_end + load_paused_cycles;
    if (load_last_cycle > settle) begin
      settle = load_last_cycle;
    end
    return query_source.size() == 0 && !qry_tvalid && load_source.size() == 0 && !ld_tvalid
           && !query_open && !load_active && expected_scores.size() == 0 && cycle > settle + 40;
  endfunction

  task automatic wait_quiet(input string where);
    int waited;
    waited = 0;
    @(negedge clk);
    while (!is_quiet()) begin
      @(negedge clk);
      waited++;
      if (waited > DRAIN_TIMEOUT) begin
        fail($sformatf("%s: engine did not drain (%0d elements and %0d beats unsent, %0d scores missing, query open %b, load open %b)",
                       where, query_source.size(), load_source.size(), expected_scores.size(), query_open, load_active));
        finish_bench();
      end
    end
    wait_cycles(20);
  endtask

  // random values

  function automatic logic [15:0] random_bf16(input int special_percent);
    int choice;
    logic [15:0] specials [0:14];
    specials = '{16'h7F80, 16'hFF80, 16'h7FC0, 16'hFFC0, 16'h7F81, 16'h0000, 16'h8000, 16'h0001,
                 16'h8001, 16'h007F, 16'h0080, 16'h7F7F, 16'hFF7F, 16'h3F80, 16'hBF80};
    choice = $urandom_range(99);
    if (choice < special_percent) begin
      return specials[$urandom_range(14)];
    end
    if (choice < special_percent + 4) begin
      return {1'($urandom), 8'd0, 7'($urandom)};
    end
    if (choice < special_percent + 12) begin
      return {1'($urandom), 8'($urandom_range(254, 1)), 7'($urandom)};
    end
    return {1'($urandom), 8'($urandom_range(134, 120)), 7'($urandom)};
  endfunction

  // list to send

  logic [31:0] send_index [0:CAPACITY+SPARE_ENTRIES-1];
  logic [15:0] send_value [0:CAPACITY+SPARE_ENTRIES-1];
  int          send_count = 0;
  logic [31:0] key_pool [$];

  function automatic void make_list(input int count, input int style, input int special_percent);
    longint key;
    longint step;
    longint limit;
    int     total;

    total = count + SPARE_ENTRIES;
    if (total > CAPACITY + SPARE_ENTRIES) begin
      total = CAPACITY + SPARE_ENTRIES;
    end
    limit = 64'h0000_0000_FFFF_FFFE;
    case (style)
      0: begin
        key = $urandom_range(1000);
        step = 8;
      end
      1: begin
        step = limit / (total + 1);
        key = $urandom_range(int'(step > 1000 ? 1000 : step));
      end
      2: begin
        key = 0;
        step = 1;
      end
      default: begin
        key = count > 0 ? limit - count + 1 : limit - total + 1;
        step = 1;
      end
    endcase
    for (int entry = 0; entry < total; entry++) begin
      send_index[entry] = key[31:0];
      send_value[entry] = random_bf16(special_percent);
      if (step > 1) begin
        key = key + 1 + ($urandom % step);
      end else begin
        key = key + 1;
      end
    end
    send_count = count;
    key_pool.delete();
    for (int entry = 0; entry < total; entry++) begin
      key_pool.push_back(send_index[entry]);
    end
  endfunction

  function automatic logic [127:0] make_beat(input int beat);
    logic [15:0] junk_low;
    logic [15:0] junk_high;
    junk_low = 16'($urandom);
    junk_high = 16'($urandom);
    if (2 * beat + 1 >= CAPACITY + SPARE_ENTRIES) begin
      return {junk_high, 16'h3F80, 32'($urandom), junk_low, 16'h3F80, 32'($urandom)};
    end
    return {junk_high, send_value[2 * beat + 1], send_index[2 * beat + 1],
            junk_low, send_value[2 * beat], send_index[2 * beat]};
  endfunction

  // beats of the current send list; tlast_beat below 0 sends none
  task automatic push_beats(input int beats, input int tlast_beat);
    for (int beat = 0; beat < beats; beat++) begin
      load_source.push_back({beat == tlast_beat, make_beat(beat)});
    end
  endtask

  function automatic int beats_for(input int length);
    return length == 0 ? 1 : (length + 1) / 2;
  endfunction

  task automatic load_list(input int length, input int style);
    make_list(length, style, 3);
    write_register(REG_LIST_LEN, length);
    push_beats(beats_for(length), beats_for(length) - 1);
  endtask

  function automatic logic [31:0] random_key();
    int choice;
    logic [31:0] key;
    choice = $urandom_range(99);
    if (key_pool.size() == 0) begin
      return $urandom;
    end
    key = key_pool[$urandom_range(key_pool.size() - 1)];
    if (choice < 60) begin
      return key;
    end
    if (choice < 75) begin
      return key + 1;
    end
    if (choice < 85) begin
      return key - 1;
    end
    if (choice < 88) begin
      return PAD_INDEX;
    end
    if (choice < 90) begin
      return 32'd0;
    end
    return $urandom;
  endfunction

  function automatic int random_length();
    int choice;
    choice = $urandom_range(99);
    if (choice < 45) begin
      return $urandom_range(lanes, 1);
    end
    if (choice < 80) begin
      return $urandom_range(3 * lanes, lanes + 1);
    end
    if (choice < 96) begin
      return $urandom_range(24, 3 * lanes);
    end
    return $urandom_range(70, 25);
  endfunction

  function automatic void push_element(input logic [31:0] key, input logic [15:0] value, input logic [15:0] tag,
                                       input bit last);
    query_source.push_back({last, tag, value, key});
  endfunction

  function automatic void push_random_query(input int length, input int special_percent);
    logic [15:0] tag;
    tag = 16'($urandom);
    for (int element = 0; element < length; element++) begin
      push_element(random_key(), random_bf16(special_percent), element == length - 1 ? tag : 16'($urandom),
                   element == length - 1);
    end
  endfunction

  // checks at a quiet point

  task automatic check_status(input string where);
    expect_register(REG_STATUS, expected_status(1'b0, 1'b0), where);
  endtask

  task automatic check_counters(input string where);
    expect_register(REG_ELEMENTS, 32'(count_elements), {where, ", ELEMENTS"});
    expect_register(REG_MATCHES, 32'(count_matches), {where, ", MATCHES"});
    expect_register(REG_QUERIES, 32'(count_queries), {where, ", QUERIES"});
    expect_register(REG_LOADS, 32'(count_loads), {where, ", LOADS"});
    expect_register(REG_STALLS, 32'(count_stalls), {where, ", STALLS"});
  endtask

  task automatic clear_counters_quiet();
    wait_quiet("clear");
    write_register(REG_CTRL, {30'd0, 1'b1, model_enable});
  endtask

  task automatic enable_engine();
    write_register(REG_CTRL, 32'd1);
  endtask

  // register accesses at a known clk edge

  // A request raised at a falling cfg_clk edge is registered at the next rising one, and performed WRITE_LATENCY
  // clk edges later. The plan names the falling edge that raises it and the edge, at least lead cycles on.
  task automatic plan_access(input int lead, output int falls, output longint effect);
    int ratio;
    ratio = int'(cfg_period_ns / period_ns);
    @(negedge cfg_clk);
    falls = 1;
    while (falls * ratio + ratio / 2 + WRITE_LATENCY < lead) begin
      falls++;
    end
    effect = cycle + falls * ratio + ratio / 2 + WRITE_LATENCY;
  endtask

  task automatic timed_access(input bit write, input logic [5:0] address, input logic [31:0] data, input int falls,
                              input longint effect, output logic [31:0] read_data);
    longint raise;
    bit     completed;
    raise = effect - int'(cfg_period_ns / period_ns) / 2 - WRITE_LATENCY;
    repeat (falls - 1) begin
      @(negedge cfg_clk);
    end
    if (write && address == REG_CTRL && data[1]) begin
      clear_edge = effect;
    end
    if (write && address == REG_STATUS && data[0]) begin
      status_clear_edge = effect;
    end
    write_timed = write;
    fork
      cfg_access(write, address, data, read_data, completed);
      begin
        wait (cfg_req === 1'b1);
        if (cycle != raise) begin
          fail($sformatf("timed access to register %0d raised its request in cycle %0d, the plan was %0d", address,
                         cycle, raise));
        end
      end
    join
    write_timed = 1'b0;
    if (!completed) begin
      fail($sformatf("timed access to register %0d did not complete", address));
    end
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // start of every run: the minimum reset, then an access in the first cycle after it

  task automatic start_engine();
    logic [31:0] id;
    fork
      begin
        #(first_reset_ns - 0.001);
        core_reset_release();
      end
      begin
        #(first_reset_ns - 0.001);
        cfg_reset_release();
      end
    join
    read_register(REG_ID, id);
    if (id[31:8] !== ID_VALUE[31:8] || id[7:0] < 8'd1 || id[7:0] > 8'(MAX_LANES)) begin
      fail($sformatf("ID reads %08h", id));
      finish_bench();
    end
    lanes = int'(id[7:0]);
    $display("lanes %0d", lanes);
    check_reset_values("after the first reset");
    enable_engine();
  endtask

  task automatic check_reset_values(input string where);
    expect_register(REG_ID, ID_VALUE | 32'(lanes), where);
    expect_register(REG_CTRL, 32'd0, where);
    expect_register(REG_LIST_LEN, 32'd0, where);
    expect_register(REG_STATUS, 32'd0, where);
    expect_register(REG_ELEMENTS, 32'd0, where);
    expect_register(REG_MATCHES, 32'd0, where);
    expect_register(REG_QUERIES, 32'd0, where);
    expect_register(REG_LOADS, 32'd0, where);
    expect_register(REG_STALLS, 32'(count_stalls), where);
  endtask

  // common tasks of the tests

  function automatic int random_list_length();
    int choice;
    choice = $urandom_range(99);
    if (choice < 8) begin
      return $urandom_range(3);
    end
    if (choice < 40) begin
      return $urandom_range(64, 4);
    end
    if (choice < 85) begin
      return $urandom_range(510, 65);
    end
    return $urandom_range(512, 511);
  endfunction

  task automatic wait_load_beats(input int beats);
    int waited;
    waited = 0;
    while (!(load_active && load_beats >= beats)) begin
      @(negedge clk);
      waited++;
      if (waited > DRAIN_TIMEOUT) begin
        fail($sformatf("load did not reach beat %0d", beats));
        finish_bench();
      end
    end
  endtask

  task automatic wait_elements(input longint elements);
    int waited;
    waited = 0;
    while (count_elements < elements) begin
      @(negedge clk);
      waited++;
      if (waited > DRAIN_TIMEOUT) begin
        fail($sformatf("fewer than %0d elements accepted", elements));
        finish_bench();
      end
    end
  endtask

  task automatic single_queries(input int first, input int last, input logic [15:0] value);
    for (int entry = first; entry <= last; entry++) begin
      push_element(send_index[entry], value, 16'(entry), 1'b1);
    end
  endtask

  task automatic clear_load_error();
    write_register(REG_STATUS, 32'h0000_0001);
  endtask

  // sustained stream of one-element queries

  task automatic test_workload();
    int     elements;
    longint cycles;
    logic [31:0] key;

    elements = 4000;
    score_ready_percent = 100;
    sc_tready = 1'b1;
    query_gap_percent = 0;
    start_engine();
    make_list(CAPACITY, 1, 0);
    write_register(REG_LIST_LEN, CAPACITY);
    push_beats(256, 255);
    wait_quiet("workload load");
    if (load_last_cycle - load_first_cycle != 255) begin
      fail($sformatf("a load of 256 beats without gaps took %0d cycles from its first to its last beat",
                     load_last_cycle - load_first_cycle + 1));
    end
    clear_counters_quiet();

    window_open = 1'b1;
    for (int element = 0; element < elements; element++) begin
      key = send_index[$urandom_range(CAPACITY - 1)];
      if ($urandom_range(1) == 0) begin
        key = key + 1;
      end
      push_element(key, random_bf16(0), 16'(element), 1'b1);
    end
    wait_quiet("workload");
    window_open = 1'b0;

    cycles = window_last_cycle - window_first_cycle + 1;
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE elements %0d", window_elements);
    $display("FIGURE cycles %0d", cycles);
    $display("throughput %0.4f of L/8", 8.0 * window_elements / (lanes * cycles));
    if (8.0 * window_elements / (lanes * cycles) < 0.99) begin
      fail($sformatf("sustained one-element queries reached %0.4f of L/8 elements a cycle", 8.0 * window_elements / (lanes * cycles)));
    end
    check_counters("workload");
    check_status("workload");
  endtask

  // random lists and queries with back-pressure, gaps, mid-stream loads and enable changes

  task automatic test_random();
    int length;
    int style;
    int queries;

    start_engine();
    for (int round = 0; round < 12; round++) begin
      query_gap_percent = $urandom_range(60);
      load_gap_percent = $urandom_range(40);
      score_ready_percent = $urandom_range(100, 15);
      length = random_list_length();
      style = $urandom_range(3);
      load_list(length, style);
      queries = $urandom_range(100, 30);
      for (int query = 0; query < queries; query++) begin
        push_random_query(random_length(), 2);
      end
      fork
        begin
          if ($urandom_range(1) == 1) begin
            wait_cycles($urandom_range(500, 20));
            make_list(length, style, 3);
            push_beats(beats_for(length), beats_for(length) - 1);
          end
        end
        begin
          if (round % 3 == 1) begin
            wait_cycles($urandom_range(300, 10));
            write_register(REG_CTRL, 32'd0);
            wait_cycles($urandom_range(60));
            write_register(REG_CTRL, 32'd1);
          end
        end
        begin
          repeat (2) begin
            wait_cycles($urandom_range(200));
            expect_register(REG_ID, ID_VALUE | 32'(lanes), "ID during traffic");
          end
        end
        begin
          // scores held long enough to fill every FIFO behind them
          if (round % 4 == 2) begin
            wait_cycles($urandom_range(100, 10));
            score_ready_percent = 0;
            wait_cycles(900);
            score_ready_percent = $urandom_range(100, 50);
          end
        end
      join
      wait_quiet($sformatf("random round %0d", round));
      check_status($sformatf("random round %0d", round));
      check_counters($sformatf("random round %0d", round));
    end
  endtask

  // list lengths and keys at the edges, long queries and the isolated latency

  task automatic edge_list(input int length, input int style);
    logic [31:0] first_key;
    logic [31:0] last_key;

    load_list(length, style);
    wait_quiet("edge load");
    check_status($sformatf("edge list of %0d", length));
    first_key = send_index[0];
    last_key = length > 0 ? send_index[length - 1] : send_index[0];

    // every entry alone, then keys around the ends
    if (length > 0) begin
      single_queries(0, length - 1, 16'h3F80);
    end
    push_element(first_key, 16'h3F80, 16'hE001, 1'b1);
    push_element(first_key - 1, 16'h3F80, 16'hE002, 1'b1);
    push_element(last_key, 16'h4000, 16'hE003, 1'b1);
    push_element(last_key + 1, 16'h3F80, 16'hE004, 1'b1);
    push_element(32'd0, 16'h3F80, 16'hE005, 1'b1);
    push_element(PAD_INDEX, 16'h3F80, 16'hE006, 1'b1);
    push_element(32'hFFFF_FFFE, 16'h3F80, 16'hE007, 1'b1);
    for (int spare = 0; spare < 4; spare++) begin
      push_element(send_index[length + spare], 16'h3F80, 16'hE010 + 16'(spare), 1'b1);
    end

    // one query of every entry and the keys between them
    for (int entry = 0; entry < length; entry++) begin
      push_element(send_index[entry], random_bf16(0), 16'd0, 1'b0);
      push_element(send_index[entry] + 1, random_bf16(0), 16'd0, 1'b0);
    end
    push_element(first_key, 16'h3F80, 16'hE020, 1'b1);
    wait_quiet($sformatf("edge queries of %0d", length));
  endtask

  task automatic measure_latency(input logic [31:0] key, input string what, output longint latency);
    wait_quiet("latency");
    score_ready_percent = 100;
    wait_cycles(4);
    push_element(key, 16'h3F80, 16'hA5A5, 1'b1);
    wait_quiet("latency");
    latency = score_rise_cycle - last_accept_cycle;
    $display("isolated latency of a %s: %0d cycles from acceptance to sc_tvalid", what, latency);
    if (latency > ISOLATED_LATENCY) begin
      fail($sformatf("isolated one-element query (%s) took %0d cycles, the limit is %0d", what, latency,
                     ISOLATED_LATENCY));
    end
  endtask

  // One query whose match count wraps at 65,536 in logical lane 0, and again where the reducer adds the lanes'
  // counts. Every element of lane 0 matches, and enough of the others' for their counts to pass 65,536 together.
  task automatic match_count_wrap();
    int          others;
    logic [31:0] key;
    logic [63:0] score;

    others = COUNT_WRAP / (lanes - 1) + 1;
    score_logging = 1'b1;
    score_log.delete();
    for (int element = 0; element < lanes * (COUNT_WRAP + 1); element++) begin
      key = send_index[$urandom_range(send_count - 1)];
      if (element % lanes != 0 && element / lanes >= others) begin
        key = key + 1;
      end
      push_element(key, random_bf16(0), 16'hC0DE, element == lanes * (COUNT_WRAP + 1) - 1);
    end
    while (query_source.size() > 0) begin
      wait_cycles(10000);
    end
    wait_quiet("match count wrap");
    score_logging = 1'b0;
    score = score_log.size() == 1 ? score_log[0] : 64'd0;
    $display("query of %0d elements scored %016h, match count %0d", lanes * (COUNT_WRAP + 1), score, score[63:48]);
    if (score_log.size() != 1 || score[63:48] != 16'(COUNT_WRAP + 1 + others * (lanes - 1))) begin
      fail($sformatf("the query of %0d matches gave %0d scores, the last %016h with a match count of %0d",
                     COUNT_WRAP + 1 + others * (lanes - 1), score_log.size(), score, score[63:48]));
    end
    check_counters("match count wrap");
  endtask

  task automatic test_edges();
    longint hit_latency;
    longint miss_latency;
    longint latency;

    start_engine();
    query_gap_percent = 10;
    score_ready_percent = 80;
    edge_list(0, 0);
    edge_list(1, 2);
    edge_list(2, 3);
    edge_list(1, 3);
    edge_list(511, 1);
    edge_list(512, 2);
    edge_list(512, 3);
    edge_list(512, 1);

    // a query longer than 256 elements a lane
    for (int element = 0; element < 300 * lanes; element++) begin
      push_element(random_key(), random_bf16(0), 16'hBEEF, element == 300 * lanes - 1);
    end
    wait_quiet("long query");
    match_count_wrap();

    // a search, a value read and an accumulation take a fixed time
    measure_latency(send_index[0], "hit in word 0", hit_latency);
    measure_latency(send_index[511], "hit in word 255", latency);
    if (latency != hit_latency) begin
      fail($sformatf("isolated hits took %0d and %0d cycles", hit_latency, latency));
    end
    measure_latency(send_index[301], "hit in word 150", latency);
    if (latency != hit_latency) begin
      fail($sformatf("isolated hits took %0d and %0d cycles", hit_latency, latency));
    end
    measure_latency(send_index[200] + 1, "miss", miss_latency);
    measure_latency(PAD_INDEX, "padding key", latency);
    if (latency != miss_latency) begin
      fail($sformatf("isolated misses took %0d and %0d cycles", miss_latency, latency));
    end
    measure_latency(send_index[511] + 1, "miss above the list", latency);
    if (latency != miss_latency) begin
      fail($sformatf("isolated misses took %0d and %0d cycles", miss_latency, latency));
    end
    if (hit_latency != ISOLATED_LATENCY || miss_latency != ISOLATED_MISS_LATENCY) begin
      fail($sformatf("isolated latencies are %0d cycles for a match and %0d for a miss, the specification's are %0d and %0d",
                     hit_latency, miss_latency, ISOLATED_LATENCY, ISOLATED_MISS_LATENCY));
    end
    check_counters("edges");
  endtask

  // ld_tvalid raised in each cycle around query boundaries

  task automatic test_arbitration();
    logic [15:0] values [0:1][0:15];
    int          current;
    logic [31:0] keys [0:15];

    start_engine();
    score_ready_percent = 100;
    make_list(16, 0, 0);
    for (int entry = 0; entry < 16; entry++) begin
      keys[entry] = send_index[entry];
      values[0][entry] = random_bf16(0);
      values[1][entry] = random_bf16(0);
      send_value[entry] = values[0][entry];
    end
    write_register(REG_LIST_LEN, 16);
    push_beats(8, 7);
    wait_quiet("arbitration load");
    current = 0;

    for (int pass = 0; pass < 2; pass++) begin
      query_gap_percent = pass == 0 ? 0 : 35;
      for (int length = 1; length <= 3; length++) begin
        for (int offset = 0; offset < 20; offset++) begin
          longint start;
          wait_quiet("arbitration");
          current = 1 - current;
          for (int entry = 0; entry < 16; entry++) begin
            send_index[entry] = keys[entry];
            send_value[entry] = values[current][entry];
          end
          for (int query = 0; query < 8; query++) begin
            for (int element = 0; element < length; element++) begin
              push_element(keys[$urandom_range(15)], random_bf16(0), 16'(offset * 16 + query), element == length - 1);
            end
          end
          start = cycle + 3;
          query_release_cycle = start;
          load_release_cycle = start + offset;
          push_beats(8, 7);
          wait_quiet($sformatf("arbitration length %0d offset %0d", length, offset));
        end
      end
    end
    query_release_cycle = 0;
    load_release_cycle = 0;

    // the last element reaches each lane long after the others, and a load waits behind it
    query_gap_percent = 0;
    for (int phase = 0; phase < 2 * lanes; phase++) begin
      longint accepted;
      wait_quiet("late element");
      current = 1 - current;
      for (int entry = 0; entry < 16; entry++) begin
        send_index[entry] = keys[entry];
        send_value[entry] = values[current][entry];
      end
      accepted = count_elements;
      for (int element = 0; element < phase % lanes; element++) begin
        push_element(keys[$urandom_range(15)], random_bf16(0), 16'd0, element == phase % lanes - 1);
      end
      for (int element = 0; element < lanes - 1; element++) begin
        push_element(keys[$urandom_range(15)], random_bf16(0), 16'd0, 1'b0);
      end
      wait_elements(accepted + phase % lanes + lanes - 1);
      wait_cycles(12);
      push_element(keys[$urandom_range(15)], 16'h3F80, 16'(phase), 1'b1);
      push_beats(8, 7);
    end
    wait_quiet("late element");
    check_status("arbitration");
    check_counters("arbitration");
  endtask

  // load framing errors, each followed by queries and a second load

  task automatic framing_queries(input int count);
    single_queries(0, count - 1, 16'h3F80);
    for (int query = 0; query < 20; query++) begin
      push_random_query(random_length(), 0);
    end
  endtask

  task automatic expect_load_error(input string where);
    check_status(where);
    if (!model_load_error) begin
      fail($sformatf("%s: the bench expected a load error", where));
    end
    write_register(REG_STATUS, 32'hFFFF_FFFE);
    check_status({where, ", after a write of 0 to LOAD_ERROR"});
    clear_load_error();
    check_status({where, ", after LOAD_ERROR was cleared"});
  endtask

  task automatic second_load(input int length, input string where);
    load_list(length, 1);
    wait_quiet(where);
    check_status(where);
    framing_queries(length);
    wait_quiet(where);
  endtask

  task automatic test_framing();
    start_engine();
    query_gap_percent = 20;
    score_ready_percent = 70;
    load_gap_percent = 20;

    // early tlast
    make_list(40, 0, 0);
    write_register(REG_LIST_LEN, 40);
    push_beats(7, 6);
    wait_quiet("early tlast");
    expect_load_error("early tlast");
    framing_queries(40);
    wait_quiet("early tlast queries");
    second_load(33, "after early tlast");

    // early tlast at full length leaves padding below the active length
    make_list(512, 1, 0);
    write_register(REG_LIST_LEN, 512);
    push_beats(100, 99);
    wait_quiet("early tlast at 512");
    expect_load_error("early tlast at 512");
    for (int query = 0; query < 8 * lanes; query++) begin
      push_element(PAD_INDEX, 16'h3F80, 16'hD000 + 16'(query), 1'b1);
    end
    for (int element = 0; element < 2 * lanes; element++) begin
      push_element(PAD_INDEX, 16'h3F80, 16'hD100, element == 2 * lanes - 1);
    end
    framing_queries(200);
    wait_quiet("early tlast at 512 queries");

    // late tlast
    make_list(10, 0, 0);
    write_register(REG_LIST_LEN, 10);
    push_beats(8, 7);
    wait_quiet("late tlast");
    expect_load_error("late tlast");
    framing_queries(16);
    wait_quiet("late tlast queries");
    second_load(17, "after late tlast");

    // late tlast at full length
    make_list(512, 1, 0);
    write_register(REG_LIST_LEN, 512);
    push_beats(259, 258);
    wait_quiet("late tlast at 512");
    expect_load_error("late tlast at 512");
    framing_queries(520);
    wait_quiet("late tlast at 512 queries");
    second_load(3, "after late tlast at 512");

    // missing tlast: the next packet is swallowed, and queries wait for its tlast
    make_list(6, 0, 0);
    write_register(REG_LIST_LEN, 6);
    push_beats(3, -1);
    wait_load_beats(3);
    framing_queries(6);
    wait_cycles(400);
    make_list(6, 2, 0);
    push_beats(3, 2);
    wait_quiet("missing tlast");
    expect_load_error("missing tlast");
    second_load(6, "after missing tlast");

    // missing tlast at full length
    make_list(512, 3, 0);
    write_register(REG_LIST_LEN, 512);
    push_beats(256, -1);
    wait_load_beats(256);
    wait_cycles(300);
    push_element(send_index[100], 16'h3F80, 16'h1111, 1'b1);
    wait_cycles(100);
    push_beats(4, 3);
    wait_quiet("missing tlast at 512");
    expect_load_error("missing tlast at 512");
    framing_queries(512);
    wait_quiet("missing tlast at 512 queries");
    second_load(511, "after missing tlast at 512");

    // length 0 in one beat, then in three
    make_list(0, 0, 0);
    write_register(REG_LIST_LEN, 0);
    push_beats(1, 0);
    wait_quiet("length 0");
    check_status("length 0 in one beat");
    framing_queries(4);
    wait_quiet("length 0 queries");
    write_register(REG_LIST_LEN, 0);
    push_beats(3, 2);
    wait_quiet("length 0 in three beats");
    expect_load_error("length 0 in three beats");
    framing_queries(6);
    wait_quiet("length 0 in three beats queries");
    second_load(2, "after length 0");

    // LIST_LEN written during a load changes only the next one
    make_list(20, 0, 0);
    write_register(REG_LIST_LEN, 20);
    load_gap_percent = 85;
    push_beats(10, 9);
    wait_load_beats(1);
    write_register(REG_LIST_LEN, 7);
    expect_register(REG_LIST_LEN, 32'd7, "LIST_LEN during a load");
    wait_quiet("LIST_LEN during a load");
    check_status("LIST_LEN written during a load");
    framing_queries(20);
    wait_quiet("LIST_LEN during a load queries");
    load_gap_percent = 20;
    make_list(7, 1, 0);
    push_beats(4, 3);
    wait_quiet("load after LIST_LEN");
    check_status("load after LIST_LEN was written during the previous one");
    framing_queries(8);
    wait_quiet("load after LIST_LEN queries");

    // a load stopped by ENABLE goes on from where it stopped
    make_list(100, 1, 0);
    write_register(REG_LIST_LEN, 100);
    load_gap_percent = 60;
    push_beats(50, 49);
    wait_load_beats(10);
    write_register(REG_CTRL, 32'd0);
    expect_register(REG_STATUS, expected_status(1'b0, 1'b1), "STATUS of a load stopped by ENABLE");
    wait_cycles(80);
    enable_engine();
    wait_quiet("load stopped by ENABLE");
    check_status("load stopped by ENABLE");
    framing_queries(100);
    wait_quiet("load stopped by ENABLE queries");
    load_gap_percent = 20;

    // BUSY while a query is open and while a score waits
    push_element(send_index[3], 16'h3F80, 16'd0, 1'b0);
    wait_elements(count_elements + 1);
    expect_register(REG_STATUS, expected_status(1'b1, 1'b0), "STATUS with a query open");
    score_ready_percent = 0;
    push_element(send_index[4], 16'h3F80, 16'h2222, 1'b1);
    wait_cycles(200);
    expect_register(REG_STATUS, expected_status(1'b1, 1'b0), "STATUS with a score waiting");
    score_ready_percent = 100;
    wait_quiet("busy");
    check_status("after busy");
    check_counters("framing");
  endtask

  // floating-point specials and subnormal operands

  task automatic float_entry(input int entry, input logic [15:0] value);
    send_index[entry] = 32'd1000 + 32'(entry) * 3;
    send_value[entry] = value;
  endtask

  task automatic float_element(input int entry, input logic [15:0] value, input bit last);
    push_element(32'd1000 + 32'(entry) * 3, value, 16'hF000 + 16'(entry), last);
  endtask

  task automatic test_float();
    logic [15:0] table_values [0:23];
    int          count;

    start_engine();
    score_ready_percent = 90;
    table_values = '{16'h3F80, 16'hBF80, 16'h3380, 16'h7180, 16'h0001, 16'h8001, 16'h007F, 16'h0080,
                     16'h7F7F, 16'hFF7F, 16'h7F80, 16'hFF80, 16'h7FC0, 16'h7F81, 16'hFFFF, 16'h0000,
                     16'h8000, 16'h3F81, 16'h7F00, 16'h8081, 16'h0081, 16'h4B00, 16'h3F00, 16'h00FF};
    count = 24;
    for (int entry = 0; entry < count; entry++) begin
      float_entry(entry, table_values[entry]);
    end
    send_count = count;
    write_register(REG_LIST_LEN, count);
    push_beats(beats_for(count), beats_for(count) - 1);
    wait_quiet("float load");

    // every entry against every special
    for (int entry = 0; entry < count; entry++) begin
      for (int other = 0; other < count; other++) begin
        float_element(entry, table_values[other], 1'b1);
      end
    end
    wait_quiet("float products");

    // overflow, underflow and the normal boundary
    float_element(18, 16'h4000, 1'b1);
    float_element(8, 16'h3F80, 1'b1);
    float_element(7, 16'h3F00, 1'b1);
    float_element(7, 16'h3F80, 1'b1);
    float_element(4, 16'h7180, 1'b1);
    float_element(6, 16'h4B00, 1'b1);

    // infinities of unlike sign in one lane and across lanes
    float_element(10, 16'h3F80, 1'b0);
    for (int element = 1; element < lanes; element++) begin
      float_element(0, 16'h3F80, 1'b0);
    end
    float_element(10, 16'hBF80, 1'b1);
    float_element(10, 16'h3F80, 1'b0);
    float_element(10, 16'hBF80, 1'b1);

    // a zero of negative sign in every lane
    for (int element = 0; element < lanes; element++) begin
      float_element(19, 16'h3F80, 1'b0);
    end
    for (int element = 0; element < lanes; element++) begin
      float_element(7, 16'h3F80, element == lanes - 1);
    end

    // negative zero products, exact cancellation and a sum that overflows
    float_element(16, 16'h3F80, 1'b1);
    float_element(15, 16'hBF80, 1'b1);
    float_element(0, 16'h3F80, 1'b0);
    for (int element = 1; element < lanes; element++) begin
      float_element(2, 16'h3F80, 1'b0);
    end
    float_element(1, 16'h3F80, 1'b1);
    float_element(8, 16'h3F80, 1'b0);
    for (int element = 1; element < lanes; element++) begin
      float_element(2, 16'h3F80, 1'b0);
    end
    float_element(8, 16'h3F80, 1'b1);
    wait_quiet("float directed");

    // a zero partial meets a zero product of the other sign, on every physical lane
    for (int prefix = 0; prefix < lanes; prefix++) begin
      for (int element = 0; element < prefix; element++) begin
        float_element(0, 16'h3F80, element == prefix - 1);
      end
      float_element(16, 16'h3F80, 1'b0);
      for (int element = 1; element < lanes; element++) begin
        float_element(19, 16'h3F80, 1'b0);
      end
      float_element(3, 16'h0000, 1'b0);
      for (int element = 1; element < lanes; element++) begin
        float_element(7, 16'h3F80, element == lanes - 1);
      end
    end
    for (int prefix = 0; prefix < lanes; prefix++) begin
      for (int element = 0; element < prefix; element++) begin
        float_element(0, 16'h3F80, element == prefix - 1);
      end
      for (int element = 0; element < lanes; element++) begin
        float_element(19, 16'h3F80, 1'b0);
      end
      for (int element = 0; element < lanes; element++) begin
        float_element(7, 16'h3F80, 1'b0);
      end
      float_element(15, 16'h3F80, 1'b1);
    end
    // a zero product added to the smallest normal partial, on every physical lane
    for (int prefix = 0; prefix < lanes; prefix++) begin
      for (int element = 0; element < prefix; element++) begin
        float_element(0, 16'h3F80, element == prefix - 1);
      end
      float_element(20, 16'h3F80, 1'b0);
      for (int element = 1; element < lanes; element++) begin
        float_element(7, 16'h3F80, 1'b0);
      end
      float_element(15, 16'h3F80, 1'b0);
      for (int element = 1; element < lanes; element++) begin
        float_element(16, 16'h3F80, 1'b0);
      end
      float_element(4, 16'h3F80, 1'b1);
    end
    wait_quiet("float zeros");

    // random values with many specials
    for (int round = 0; round < 4; round++) begin
      make_list(150, $urandom_range(1), 20);
      write_register(REG_LIST_LEN, 150);
      push_beats(75, 74);
      for (int query = 0; query < 80; query++) begin
        push_random_query(random_length(), 20);
      end
      wait_quiet("float random");
    end
    check_counters("float");
  endtask

  // the same query after queries of every length modulo L

  task automatic test_rotation();
    logic [63:0] reference;
    logic [15:0] probe_values [0:MAX_LANES-1];
    logic [31:0] probe_keys [0:MAX_LANES-1];

    start_engine();
    score_ready_percent = 75;
    query_gap_percent = 15;

    // logical lane 0 holds 1, the middle ones 2^-24 and the last -1
    for (int entry = 0; entry < lanes; entry++) begin
      send_index[entry] = 32'(entry + 1);
      send_value[entry] = entry == 0 ? 16'h3F80 : (entry == lanes - 1 ? 16'hBF80 : 16'h3980);
    end
    for (int entry = lanes; entry < 64; entry++) begin
      send_index[entry] = 32'(100 + entry);
      send_value[entry] = random_bf16(0);
    end
    write_register(REG_LIST_LEN, 64);
    push_beats(32, 31);
    wait_quiet("rotation load");

    for (int trial = 0; trial < 2; trial++) begin
      for (int element = 0; element < lanes; element++) begin
        probe_keys[element] = trial == 0 ? 32'(element + 1) : send_index[$urandom_range(63)];
        probe_values[element] = trial == 0 ? (element == lanes - 1 ? 16'h3F80 : (element == 0 ? 16'h3F80 : 16'h3980))
                                           : random_bf16(0);
      end
      score_log.delete();
      score_logging = 1'b1;
      for (int prefix = 0; prefix <= 3 * lanes; prefix++) begin
        for (int element = 0; element < prefix; element++) begin
          push_element(send_index[$urandom_range(63)], random_bf16(0), 16'd0, element == prefix - 1);
        end
        for (int element = 0; element < lanes; element++) begin
          push_element(probe_keys[element], probe_values[element], 16'h7777, element == lanes - 1);
        end
      end
      wait_quiet("rotation");
      score_logging = 1'b0;
      reference = 64'd0;
      for (int index = 0; index < score_log.size(); index++) begin
        if (score_log[index][47:32] == 16'h7777) begin
          if (reference == 64'd0) begin
            reference = score_log[index];
          end else if (score_log[index] != reference) begin
            fail($sformatf("probe query scored %016h after one prefix and %016h after another",
                           reference, score_log[index]));
          end
        end
      end
      $display("rotation probe %0d scored %016h", trial, reference);
    end

    // random queries of random lengths give the model's bits in any rotation
    for (int query = 0; query < 200; query++) begin
      push_random_query(random_length(), 0);
    end
    wait_quiet("rotation random");
    check_counters("rotation");
  endtask

  // CTRL.CLEAR takes effect at the edge at which a counter counts one event, or offset edges from it. A load with
  // an element offered during it first sets every counter above 0.
  task automatic clear_meets_count(input int counter, input int offset);
    int          falls;
    longint      effect;
    longint      event_cycle;
    longint      seen_cycle;
    logic [31:0] ignored;
    string       where;

    where = $sformatf("CLEAR meeting a count of register %0d at offset %0d", REG_ELEMENTS + 6'(counter), offset);
    push_beats(256, 255);
    wait_load_beats(1);
    push_element(send_index[0], 16'h3F80, 16'h6000, 1'b1);
    wait_quiet(where);
    if (counter == 4) begin
      write_register(REG_CTRL, 32'd0);
    end

    plan_access(300, falls, effect);
    event_cycle = effect + offset - (counter == 1 ? MATCH_COUNT_LATENCY : 1);
    fork
      timed_access(1'b1, REG_CTRL, {30'd0, 1'b1, counter != 4}, falls, effect, ignored);
      case (counter)
        // ELEMENTS and MATCHES count an element, STALLS the first cycle that it waits
        0, 1, 4: begin
          query_release_cycle = event_cycle - 1;
          push_element(send_index[counter + 1], 16'h3F80, 16'h6001, 1'b1);
        end
        2: begin
          score_release_cycle = event_cycle - 1;
          push_element(send_index[3], 16'h3F80, 16'h6002, 1'b1);
        end
        // the last beat of a full list is also its last write
        default: begin
          push_beats(255, -1);
          wait_load_beats(255);
          load_release_cycle = event_cycle - 1;
          load_source.push_back({1'b1, make_beat(255)});
        end
      endcase
    join
    case (counter)
      0, 1: seen_cycle = last_accept_cycle;
      2: seen_cycle = last_score_cycle;
      3: seen_cycle = last_beat_cycle;
      default: seen_cycle = stall_start_cycle;
    endcase
    if (seen_cycle != event_cycle) begin
      fail($sformatf("%s: the event came in cycle %0d, the plan was %0d", where, seen_cycle, event_cycle));
    end
    query_release_cycle = 0;
    load_release_cycle = 0;
    score_release_cycle = 0;
    if (counter == 4) begin
      enable_engine();
    end
    wait_quiet(where);
    check_counters(where);
  endtask

  // a STATUS write clearing LOAD_ERROR takes effect at the edge at which a new error sets it, or offset edges from
  // it; kind 0 ends the packet early, and kind 1 leaves ld_tlast off beat N-1
  task automatic error_meets_clear(input int kind, input int offset);
    int          falls;
    longint      effect;
    longint      event_cycle;
    longint      seen_cycle;
    logic [31:0] ignored;
    string       where;

    where = $sformatf("LOAD_ERROR clear meeting the error of %s tlast at offset %0d",
                      kind == 0 ? string'("an early") : string'("a missing"), offset);
    wait_quiet(where);
    write_register(REG_LIST_LEN, kind == 0 ? 8 : 4);
    plan_access(40, falls, effect);
    event_cycle = effect + offset - 1;
    fork
      timed_access(1'b1, REG_STATUS, 32'd1, falls, effect, ignored);
      begin
        load_source.push_back({1'b0, make_beat(0)});
        wait_load_beats(1);
        load_release_cycle = event_cycle - 1;
        load_source.push_back({kind == 0, make_beat(1)});
        if (kind == 1) begin
          load_source.push_back({1'b1, make_beat(2)});
        end
        while (load_beats < 2) begin
          @(negedge clk);
        end
        seen_cycle = last_beat_cycle;
      end
    join
    if (seen_cycle != event_cycle) begin
      fail($sformatf("%s: the beat with the error came in cycle %0d, the plan was %0d", where, seen_cycle,
                     event_cycle));
    end
    load_release_cycle = 0;
    wait_quiet(where);
    check_status(where);
  endtask

  // every count but LOADS past 65,536, checked on both sides of it
  task automatic count_carry();
    write_register(REG_LIST_LEN, CAPACITY);
    push_beats(256, 255);
    clear_counters_quiet();
    for (int batch = 0; batch < 9; batch++) begin
      for (int query = 0; query < COUNT_WRAP / 8; query++) begin
        push_element(send_index[$urandom_range(CAPACITY - 1)], 16'h3F80, 16'(query), 1'b1);
      end
      wait_quiet("count carry");
      if (batch >= 6) begin
        check_counters($sformatf("%0d one-element queries", count_queries));
      end
    end
  endtask

  // every register, reset values, writes, reads, CLEAR, LOAD_ERROR and counters

  // Counters past 2^32. A run cannot count that far, so make check-wraps presets the counters and this
  // model a few counts short of the wrap at preset_counters, from outside the bench. Without the preset the
  // test checks the same counts from zero.
  event preset_counters;

  task automatic test_wrap();
    start_engine();
    score_ready_percent = 100;
    make_list(CAPACITY, 1, 0);
    write_register(REG_LIST_LEN, CAPACITY);
    push_beats(256, 255);
    wait_quiet("wrap load");
    -> preset_counters;
    wait_cycles(1);
    check_counters("after the preset");
    for (int round = 0; round < 3; round++) begin
      write_register(REG_CTRL, 32'd0);
      push_element(send_index[round], 16'h3F80, 16'h1, 1'b1);
      wait_cycles(7);
      enable_engine();
      for (int query = 0; query < 12; query++) begin
        push_element(send_index[$urandom_range(511)], 16'h3F80, 16'(query), 1'b1);
      end
      push_beats(256, 255);
      wait_quiet("wrap round");
      check_counters($sformatf("round %0d after the preset", round));
    end
    $display("ELEMENTS %08h MATCHES %08h QUERIES %08h LOADS %08h STALLS %08h", 32'(count_elements),
             32'(count_matches), 32'(count_queries), 32'(count_loads), 32'(count_stalls));
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] elements_before;
    int          length;
    int          falls;
    longint      effect;

    start_engine();
    write_register(REG_CTRL, 32'd0);
    check_reset_values("reset values");
    for (int address = 9; address < 64; address++) begin
      expect_register(6'(address), 32'd0, "unlisted register");
    end

    // writes that have no effect
    for (int address = 9; address < 64; address++) begin
      write_register(6'(address), 32'hFFFF_FFFF);
    end
    write_register(REG_ID, 32'h0000_0000);
    for (int address = 4; address <= 8; address++) begin
      write_register(6'(address), 32'hFFFF_FFFF);
    end
    write_register(REG_STATUS, 32'hFFFF_FFFE);
    check_reset_values("after writes to read-only and unlisted registers");

    // CTRL and LIST_LEN fields
    write_register(REG_CTRL, 32'hFFFF_FFFC);
    expect_register(REG_CTRL, 32'd0, "CTRL with only unused bits written");
    write_register(REG_CTRL, 32'd1);
    expect_register(REG_CTRL, 32'd1, "CTRL.ENABLE");
    write_register(REG_CTRL, 32'd3);
    expect_register(REG_CTRL, 32'd1, "CTRL.CLEAR reads 0");
    write_register(REG_CTRL, 32'd2);
    expect_register(REG_CTRL, 32'd0, "CTRL with CLEAR and no ENABLE");
    write_register(REG_CTRL, 32'd1);
    for (int trial = 0; trial < 9; trial++) begin
      int length;
      int stored;
      case (trial)
        0: length = 0;
        1: length = 1;
        2: length = 341;
        3: length = 511;
        4: length = 512;
        5: length = 513;
        6: length = 1000;
        7: length = 1023;
        default: length = $urandom_range(511);
      endcase
      stored = length > 512 ? 512 : length;
      write_register(REG_LIST_LEN, length);
      expect_register(REG_LIST_LEN, stored, $sformatf("LIST_LEN after a write of %0d", length));
    end

    // counters against traffic with gaps and back-pressure
    query_gap_percent = 40;
    score_ready_percent = 50;
    load_list(200, 0);
    for (int query = 0; query < 60; query++) begin
      push_random_query(random_length(), 0);
    end
    wait_quiet("counted traffic");
    check_counters("counters after traffic");
    check_status("status after traffic");

    // CLEAR in quiet, then at a known edge during traffic; the keys miss, since only a lane that is otherwise
    // idle counts a match at a fixed edge
    clear_counters_quiet();
    check_counters("after CLEAR");
    for (int query = 0; query < 150; query++) begin
      length = random_length();
      for (int element = 0; element < length; element++) begin
        push_element(32'h8000_0000 | 32'($urandom), random_bf16(0), 16'($urandom), element == length - 1);
      end
    end
    wait_elements(50);
    plan_access(8, falls, effect);
    timed_access(1'b1, REG_CTRL, 32'd3, falls, effect, data);
    wait_quiet("CLEAR against counting");
    check_counters("after a CLEAR during traffic");

    // clears meeting counts and load errors
    score_ready_percent = 100;
    query_gap_percent = 0;
    make_list(CAPACITY, 1, 0);
    write_register(REG_LIST_LEN, CAPACITY);
    for (int counter = 0; counter < 5; counter++) begin
      for (int offset = -2; offset <= 2; offset++) begin
        clear_meets_count(counter, offset);
      end
    end
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = -2; offset <= 2; offset++) begin
        error_meets_clear(kind, offset);
      end
    end
    check_counters("after the meetings");
    count_carry();

    // LOAD_ERROR is written 1 to clear
    make_list(30, 0, 0);
    write_register(REG_LIST_LEN, 30);
    push_beats(5, 4);
    wait_quiet("load error");
    expect_load_error("registers");
    load_list(30, 0);
    wait_quiet("clean load");
    check_status("clean load");

    // an open query stays open while ENABLE is 0
    push_element(send_index[1], 16'h3F80, 16'd0, 1'b0);
    push_element(send_index[2], 16'h4000, 16'd0, 1'b0);
    wait_elements(count_elements + 2);
    write_register(REG_CTRL, 32'd0);
    push_element(send_index[3], 16'h4040, 16'h3333, 1'b1);
    expect_register(REG_CTRL, 32'd0, "CTRL with ENABLE cleared");
    expect_register(REG_STATUS, expected_status(1'b1, 1'b0), "STATUS with a query open and ENABLE 0");
    wait_cycles(100);
    elements_before = 32'(count_elements);
    enable_engine();
    wait_quiet("query across ENABLE");
    if (count_elements != elements_before + 1) begin
      fail("the query left open across ENABLE did not finish");
    end
    check_counters("after ENABLE");

    // ENABLE 0 stalls an offered element, and STALLS counts it
    write_register(REG_CTRL, 32'd0);
    wait_quiet("stall count");
    push_element(send_index[5], 16'h3F80, 16'h4444, 1'b1);
    wait_cycles(123);
    enable_engine();
    wait_quiet("stall count");
    check_counters("STALLS with ENABLE 0");
  endtask

  // resets in traffic, in register transfers, together and at the minimum length

  task automatic traffic(input int queries);
    for (int query = 0; query < queries; query++) begin
      push_random_query(random_length(), 0);
    end
  endtask

  task automatic recover_after_core_reset(input string where, input bit offer_load);
    // an access in the first cycle after the reset ends
    fork
      begin
        if (offer_load) begin
          make_list(12, 0, 0);
          push_beats(1, 0);
        end else begin
          push_element(send_index[0], 16'h3F80, 16'h5555, 1'b1);
        end
      end
      begin
        write_register(REG_CTRL, 32'd1);
      end
    join
    wait_quiet(where);
    if (!offer_load && count_elements != 1) begin
      fail($sformatf("%s: the element offered after the reset was not taken once", where));
    end
    check_status(where);
    check_counters(where);
    expect_register(REG_LIST_LEN, 32'd0, where);
  endtask

  task automatic core_reset_in_traffic(input int variant, input string where);
    load_list($urandom_range(512, 100), $urandom_range(3));
    traffic(80);
    case (variant)
      0: begin
        wait_cycles($urandom_range(600, 50));
      end
      1: begin
        push_beats(beats_for(model_list_len), beats_for(model_list_len) - 1);
        wait_load_beats(40);
      end
      2: begin
        score_ready_percent = 0;
        wait_cycles(400);
      end
      default: begin
        wait_elements(count_elements + 3);
      end
    endcase
    between_edges();
    core_reset_pulse(16.0);
    score_ready_percent = 70;
    recover_after_core_reset(where, variant == 1);
  endtask

  task automatic cfg_reset_in_traffic(input string where);
    load_list($urandom_range(512, 1), $urandom_range(3));
    traffic(60);
    wait_cycles($urandom_range(300, 20));
    between_edges();
    #($urandom_range(3000) / 1000.0);
    cfg_reset_pulse(16.0);
    // an access in the first cycle after the reset ends
    expect_register(REG_CTRL, 32'd1, {where, ", CTRL after the configuration reset"});
    expect_register(REG_LIST_LEN, 32'(model_list_len), {where, ", LIST_LEN after the configuration reset"});
    wait_quiet(where);
    check_status(where);
    check_counters(where);
  endtask

  task automatic core_reset_in_transfer(input int offset, input bit write);
    logic [31:0] data;
    logic [31:0] value;
    bit          completed;
    value = 32'($urandom_range(512, 1));
    write_register(REG_LIST_LEN, 32'd0);
    fork
      begin
        if (offset < 0) begin
          wait (rst_n === 1'b0);
          repeat (-offset) begin
            @(negedge clk);
          end
        end
        cfg_access(write, write ? REG_LIST_LEN : REG_ID, value, data, completed);
        if (!completed) begin
          fail($sformatf("register access with a core reset at offset %0d did not complete", offset));
        end
      end
      begin
        if (offset >= 0) begin
          wait (cfg_req === 1'b1);
          repeat (offset) begin
            @(negedge clk);
          end
        end
        #(period_ns * 0.2);
        core_reset_pulse(16.0);
      end
    join
    if (!write && data !== (ID_VALUE | 32'(lanes))) begin
      fail($sformatf("ID read with a core reset at offset %0d gave %08h", offset, data));
    end
    if (write) begin
      read_register(REG_LIST_LEN, data);
      if (data !== value && (offset < 0 || data !== 32'd0)) begin
        fail($sformatf("LIST_LEN written %0d with a core reset at offset %0d reads %0d", value, offset, data));
      end
      model_list_len = int'(data);
    end
    enable_engine();
  endtask

  task automatic cfg_reset_in_transfer(input int offset, input bit write);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] previous;
    longint      edges_at_request;
    bit          registered;
    bit          completed;
    previous = 32'($urandom_range(512, 1));
    value = 32'($urandom_range(512, 1));
    if (value == previous) begin
      value = previous - 1;
    end
    write_register(REG_LIST_LEN, previous);
    registered = 1'b0;
    fork
      begin
        cfg_access(write, write ? REG_LIST_LEN : REG_STATUS, value, data, completed);
      end
      begin
        wait (cfg_req === 1'b1);
        edges_at_request = cfg_edges;
        repeat (offset) begin
          @(negedge clk);
        end
        #(period_ns * 0.2);
        registered = cfg_edges > edges_at_request || cfg_req === 1'b0;
        cfg_reset_pulse(16.0);
      end
    join
    // an access in the first cycle after the reset ends
    read_register(REG_LIST_LEN, data);
    if (write) begin
      if (registered && data !== value) begin
        fail($sformatf("LIST_LEN write registered before a configuration reset (offset %0d) was lost: %0d", offset, data));
      end
      if (!registered && data !== previous) begin
        fail($sformatf("LIST_LEN write not yet registered at a configuration reset (offset %0d) was performed: %0d",
                       offset, data));
      end
    end else if (data !== previous) begin
      fail($sformatf("LIST_LEN reads %0d after a read cut by a configuration reset, expected %0d", data, previous));
    end
    model_list_len = int'(data);
  endtask

  // rst_n falls in the cycle that ends at the edge of a transfer, or offset edges from it, and the source keeps
  // offering. The transfer takes place only before the fall, and an offer not taken is taken after the reset.
  task automatic reset_meets_transfer(input int stream, input int offset);
    longint transfer_cycle;
    longint seen_cycle;
    string  what;
    string  where;

    case (stream)
      0: what = "query element";
      1: what = "list beat";
      default: what = "score";
    endcase
    where = $sformatf("core reset meeting a %s at offset %0d", what, offset);
    wait_quiet(where);
    case (stream)
      0: begin
        transfer_cycle = cycle + 20;
        query_release_cycle = transfer_cycle - 1;
        push_element(send_index[0], 16'h3F80, 16'h7000, 1'b1);
      end
      1: begin
        write_register(REG_LIST_LEN, 4);
        load_source.push_back({1'b0, make_beat(0)});
        wait_load_beats(1);
        transfer_cycle = cycle + 20;
        load_release_cycle = transfer_cycle - 1;
        load_source.push_back({1'b1, make_beat(1)});
      end
      default: begin
        score_release_cycle = cycle + 1000;
        push_element(send_index[0], 16'h3F80, 16'h7001, 1'b1);
        wait_cycles(ISOLATED_LATENCY + 10);
        transfer_cycle = cycle + 20;
        score_release_cycle = transfer_cycle - 1;
      end
    endcase
    keep_offers = 1'b1;
    wait_until(transfer_cycle + offset - 1);
    #(period_ns * 0.2);
    core_reset_pulse(16.0);
    keep_offers = 1'b0;
    query_release_cycle = 0;
    load_release_cycle = 0;
    score_release_cycle = 0;
    case (stream)
      0: seen_cycle = last_accept_cycle;
      1: seen_cycle = last_beat_cycle;
      default: seen_cycle = last_score_cycle;
    endcase
    if ((seen_cycle == transfer_cycle) != (offset > 0)) begin
      fail($sformatf("%s: transfer %s in cycle %0d", where, seen_cycle == transfer_cycle ? "taken" : "not taken",
                     transfer_cycle));
    end
    expect_register(REG_ELEMENTS, 32'd0, where);
    expect_register(REG_QUERIES, 32'd0, where);
    expect_register(REG_LOADS, 32'd0, where);
    expect_register(REG_STATUS, 32'd0, where);
    enable_engine();
    wait_quiet(where);
    check_status(where);
    check_counters(where);
  endtask

  // ENABLE written offset cycles after rst_n rises, with an element offered through the reset
  task automatic release_meets_transfer(input int offset);
    int          falls;
    longint      effect;
    longint      rise_cycle;
    longint      enable_cycle;
    logic [31:0] ignored;
    string       where;

    where = $sformatf("ENABLE raised %0d cycles after the core reset ends", offset);
    wait_quiet(where);
    plan_access(40, falls, effect);
    rise_cycle = effect - int'(cfg_period_ns / period_ns) / 2 - WRITE_LATENCY - offset;
    enable_cycle = effect > rise_cycle + RELEASE_EDGES + PENDING_EDGES ? effect
                                                                        : rise_cycle + RELEASE_EDGES + PENDING_EDGES;
    keep_offers = 1'b1;
    fork
      timed_access(1'b1, REG_CTRL, 32'd1, falls, effect, ignored);
      begin
        core_reset_assert();
        push_element(send_index[1], 16'h3F80, 16'h7100, 1'b1);
        wait_until(rise_cycle);
        #(period_ns * 0.2);
        core_reset_release();
        keep_offers = 1'b0;
      end
    join
    wait_quiet(where);
    // qry_tready rises at the edge after ENABLE, and the element goes at the next
    if (last_accept_cycle != enable_cycle + 2) begin
      fail($sformatf("%s: element taken in cycle %0d, expected %0d after ENABLE in cycle %0d", where,
                     last_accept_cycle, enable_cycle + 2, enable_cycle));
    end
    check_counters(where);
  endtask

  // ELEMENTS read at edge k after rst_n falls, with an element offered from the fall. Up to the third edge the
  // core counts the element, which the forced-low qry_tready does not transfer.
  task automatic read_meets_reset(input int k);
    int          falls;
    longint      effect;
    longint      count_before;
    longint      expected;
    logic [31:0] data;
    string       where;

    where = $sformatf("ELEMENTS read at edge %0d after rst_n falls", k);
    wait_quiet(where);
    count_before = count_elements;
    plan_access(30, falls, effect);
    query_release_cycle = effect - k;
    push_element(send_index[2], 16'h3F80, 16'h7200, 1'b1);
    keep_offers = 1'b1;
    fork
      timed_access(1'b0, REG_ELEMENTS, 32'd0, falls, effect, data);
      begin
        wait_until(effect - k);
        #(period_ns * 0.2);
        core_reset_pulse(16.0);
        keep_offers = 1'b0;
        query_release_cycle = 0;
      end
    join
    expected = k > WINDOW_EDGES ? 0 : count_before + (k == WINDOW_EDGES ? 1 : 0);
    if (data !== 32'(expected)) begin
      fail($sformatf("%s: read %0d, expected %0d", where, data, expected));
    end
    enable_engine();
    wait_quiet(where);
    check_counters(where);
  endtask

  task automatic test_resets();
    start_engine();
    query_gap_percent = 20;
    score_ready_percent = 70;

    // core reset alone in traffic, in a load, with scores held and with a query open
    for (int variant = 0; variant < 4; variant++) begin
      core_reset_in_traffic(variant, $sformatf("core reset in traffic, case %0d", variant));
    end

    // configuration reset alone in traffic
    for (int trial = 0; trial < 3; trial++) begin
      cfg_reset_in_traffic($sformatf("configuration reset in traffic %0d", trial));
    end

    // both together in traffic, then staggered
    for (int trial = 0; trial < 3; trial++) begin
      load_list($urandom_range(512, 1), $urandom_range(3));
      traffic(60);
      wait_cycles($urandom_range(400, 20));
      between_edges();
      case (trial)
        0: begin
          both_reset_pulse(16.0);
        end
        1: begin
          fork
            core_reset_pulse(16.0);
            begin
              #(7.3);
              cfg_reset_pulse(16.0);
            end
          join
        end
        default: begin
          fork
            cfg_reset_pulse(16.0);
            begin
              #(9.6);
              core_reset_pulse(16.0);
            end
          join
        end
      endcase
      check_reset_values($sformatf("both resets, case %0d", trial));
      recover_after_core_reset($sformatf("both resets, case %0d", trial), 1'b0);
    end

    // core reset in each cycle of a register transfer
    for (int offset = -16; offset < 48; offset++) begin
      core_reset_in_transfer(offset, offset % 2 == 0);
    end
    for (int offset = 0; offset < 48; offset += 3) begin
      core_reset_in_transfer(offset, offset % 2 == 1);
    end
    check_reset_values_except_ctrl("after core resets in transfers");

    // core reset around transfers and a register read
    enable_engine();
    load_list(64, 0);
    wait_quiet("before the reset offsets");
    score_ready_percent = 100;
    query_gap_percent = 0;
    load_gap_percent = 0;
    for (int stream = 0; stream < 3; stream++) begin
      for (int offset = -2; offset <= 2; offset++) begin
        reset_meets_transfer(stream, offset);
      end
    end
    for (int offset = -2; offset <= 2; offset++) begin
      release_meets_transfer(offset);
    end
    load_list(64, 0);
    wait_quiet("before the reads in a reset");
    for (int k = 1; k <= WINDOW_EDGES + 1; k++) begin
      read_meets_reset(k);
    end
    score_ready_percent = 70;
    query_gap_percent = 20;

    // configuration reset in each cycle of a register transfer
    for (int offset = 0; offset < 56; offset++) begin
      cfg_reset_in_transfer(offset, offset % 4 != 3);
    end

    // traffic still correct after all of them
    load_list(300, 1);
    traffic(50);
    wait_quiet("after resets");
    check_status("after resets");
  endtask

  task automatic check_reset_values_except_ctrl(input string where);
    expect_register(REG_ID, ID_VALUE | 32'(lanes), where);
    expect_register(REG_STATUS, expected_status(1'b0, 1'b0), where);
  endtask

  // a core reset with every clock gate closed, then every register's reset value

  task automatic test_idle_reset();
    start_engine();
    score_ready_percent = 100;

    // list loaded, a load error left set, counters running, engine enabled and idle
    make_list(64, 0, 0);
    write_register(REG_LIST_LEN, 64);
    push_beats(40, 39);
    wait_quiet("idle setup");
    load_list(300, 1);
    traffic(40);
    wait_quiet("idle setup");
    write_register(REG_LIST_LEN, 77);
    check_status("idle setup");
    if (!model_load_error) begin
      fail("idle reset setup has no load error");
    end
    wait_cycles(400);
    between_edges();
    core_reset_pulse(16.0);
    check_reset_values("core reset with the clock gates closed");
    expect_register(REG_LIST_LEN, 32'd0, "LIST_LEN after the idle reset");

    // every element misses until a list is loaded
    enable_engine();
    traffic(30);
    wait_quiet("after idle reset");
    if (count_matches != 0) begin
      fail("the bench counted a match with no list loaded");
    end
    check_counters("after idle reset");

    // a configuration reset while idle leaves the core as it was
    load_list(120, 2);
    traffic(30);
    wait_quiet("before idle configuration reset");
    write_register(REG_LIST_LEN, 99);
    wait_cycles(400);
    between_edges();
    cfg_reset_pulse(16.0);
    expect_register(REG_CTRL, 32'd1, "CTRL after an idle configuration reset");
    expect_register(REG_LIST_LEN, 32'd99, "LIST_LEN after an idle configuration reset");
    check_status("after an idle configuration reset");
    check_counters("after an idle configuration reset");

    // both while idle
    wait_cycles(400);
    between_edges();
    both_reset_pulse(16.0);
    check_reset_values("both resets with the clock gates closed");
    enable_engine();
    load_list(512, 3);
    traffic(40);
    wait_quiet("after both idle resets");
    check_counters("after both idle resets");

    // test_mode at 1 takes the reset ports directly; it changes only while both resets are held
    between_edges();
    fork
      core_reset_assert();
      cfg_reset_assert();
    join
    test_mode = 1'b1;
    #(16.0 - 0.001);
    fork
      core_reset_release();
      cfg_reset_release();
    join
    check_reset_values("reset with test_mode at 1");
    enable_engine();
    load_list(200, 0);
    traffic(30);
    wait_quiet("test mode");
    check_counters("test mode");
    between_edges();
    core_reset_pulse(16.0);
    recover_after_core_reset("core reset with test_mode at 1", 1'b0);
    write_register(REG_LIST_LEN, 45);
    between_edges();
    cfg_reset_pulse(16.0);
    expect_register(REG_LIST_LEN, 32'd45, "configuration reset with test_mode at 1");
    expect_register(REG_CTRL, 32'd1, "configuration reset with test_mode at 1");
    between_edges();
    fork
      core_reset_assert();
      cfg_reset_assert();
    join
    test_mode = 1'b0;
    #(16.0 - 0.001);
    fork
      core_reset_release();
      cfg_reset_release();
    join
    check_reset_values("back from test_mode");
  endtask

  // case files from the model

  logic [127:0] case_lines [0:CASE_LINES-1];

  task automatic run_case(input string name);
    string       path;
    int          handle;
    int          length;
    int          beats;
    int          elements;
    int          scores;
    bit          error;
    logic [31:0] status;

    path = $sformatf("tests/cases/l%0d_%s.hex", lanes, name);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", path));
      return;
    end
    $fclose(handle);
    for (int index = 0; index < CASE_LINES; index++) begin
      case_lines[index] = 128'd0;
    end
    $readmemh(path, case_lines);
    length = int'(case_lines[0][127:96]);
    beats = int'(case_lines[0][95:64]);
    elements = int'(case_lines[0][63:32]);
    scores = int'(case_lines[0][31:16]);
    error = case_lines[0][0];
    if (1 + beats + elements + scores + 1 > CASE_LINES || case_lines[1 + beats + elements + scores] !== '1) begin
      fail($sformatf("case file %s has no sentinel after %0d beats, %0d elements and %0d scores", path, beats,
                     elements, scores));
      return;
    end

    wait_quiet(name);
    clear_load_error();
    write_register(REG_LIST_LEN, length);
    for (int beat = 0; beat < beats; beat++) begin
      load_source.push_back({beat == beats - 1, case_lines[1 + beat]});
    end
    wait_quiet(name);
    read_register(REG_STATUS, status);
    if (status[0] !== error) begin
      fail($sformatf("%s: LOAD_ERROR %0d, the case file expects %0d", name, status[0], error));
    end
    check_status(name);
    clear_load_error();

    case_scores.delete();
    for (int score = 0; score < scores; score++) begin
      case_scores.push_back(case_lines[1 + beats + elements + score][63:0]);
    end
    case_checking = 1'b1;
    for (int element = 0; element < elements; element++) begin
      query_source.push_back(case_lines[1 + beats + element][64:0]);
    end
    wait_quiet(name);
    case_checking = 1'b0;
    if (case_scores.size() != 0) begin
      fail($sformatf("%s: %0d scores of the case file never came", name, case_scores.size()));
    end
    $display("case %s: %0d beats, %0d elements, %0d scores", name, beats, elements, scores);
  endtask

  task automatic test_cases();
    string names [0:14];
    names = '{"random", "edges_len0", "edges_len1", "edges_len2", "edges_len511", "edges_len512", "edges_len1000",
              "framing_early", "framing_late", "framing_late512", "framing_len0_one", "framing_len0_extra",
              "fp", "rotation", "workload"};
    start_engine();
    query_gap_percent = 15;
    score_ready_percent = 80;
    load_gap_percent = 10;
    for (int index = 0; index < 15; index++) begin
      run_case(names[index]);
    end
    check_counters("cases");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "edges": test_edges();
      "arbitration": test_arbitration();
      "framing": test_framing();
      "float": test_float();
      "rotation": test_rotation();
      "registers": test_registers();
      "resets": test_resets();
      "idle_reset": test_idle_reset();
      "cases": test_cases();
      "wrap": test_wrap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    cfg_phase_ns = 0.113 + 0.25 * $urandom_range(15);
    if (test_name == "resets") begin
      first_reset_ns = 16.0;
    end else begin
      first_reset_ns = 16.0 + $urandom_range(12);
    end
    $display("test %s seed %0d clk %0.3f ns cfg_clk %0.3f ns", test_name, seed, period_ns, cfg_period_ns);
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(cfg_phase_ns);
        forever begin
          #(cfg_period_ns / 2.0);
          cfg_clk = ~cfg_clk;
        end
      end
      begin
        #(2_000_000.0 * period_ns);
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
