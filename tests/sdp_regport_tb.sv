module sdp_regport_tb;

  import sdp_tb_arith::*;

  localparam int CAPACITY = 512;
  localparam int LOAD_WRITES = 256;
  localparam int MAX_LANES = 8;
  localparam int CFG_TIMEOUT = 60;
  localparam int DRAIN_TIMEOUT = 20000;
  localparam real RESET_NS = 16.0;

  // edges from the cfg_clk edge that registers a request to the clk edge that performs it, and of a reset
  // synchronizer from its port to its clock's logic
  localparam int PERFORM_EDGES = 4;
  localparam int SYNC_EDGES = 3;

  // A request registered this close before a clk edge may be taken one edge later, which the synchronizer is
  // allowed to do. Such an access passes at either edge, and every other access at one edge only.
  localparam real CLOSE_NS = 0.1;

  localparam logic [5:0] REG_ID = 6'd0;
  localparam logic [5:0] REG_CTRL = 6'd1;
  localparam logic [5:0] REG_LIST_LEN = 6'd2;
  localparam logic [5:0] REG_STATUS = 6'd3;
  localparam logic [5:0] REG_ELEMENTS = 6'd4;
  localparam logic [5:0] REG_MATCHES = 6'd5;
  localparam logic [5:0] REG_QUERIES = 6'd6;
  localparam logic [5:0] REG_LOADS = 6'd7;
  localparam logic [5:0] REG_STALLS = 6'd8;
  localparam logic [23:0] ID_PREFIX = 24'h5D50_01;

  // run settings; the core period is this bench's own and +period_ns is not read
  int  seed = 1;
  real core_ns = 0.909;
  real cfg_ns = 4.0;
  real cfg_phase_ns = 0.0;
  real core_high_ns = 0.455;
  real core_low_ns = 0.454;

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
  int    access_count = 0;
  int    timed_count = 0;
  int    close_count = 0;
  int    clear_count = 0;
  int    core_reset_count = 0;
  int    cfg_reset_count = 0;
  int    both_reset_count = 0;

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

  // register model
  int          lanes = 4;
  bit          model_enable = 1'b0;
  int          model_list_len = 0;
  bit          model_load_error = 1'b0;
  int          active_len = 0;
  longint      count_elements = 0;
  longint      count_matches = 0;
  longint      count_queries = 0;
  longint      count_loads = 0;
  bit          enable_known_off = 1'b1;

  // STALLS is modelled by the edges at which it counts, so that a read or CLEAR during a stall is exact
  longint      stall_edges [$];
  longint      clear_low = -1;
  longint      clear_high = -1;

  // list in use and the open query
  logic [31:0] list_index [CAPACITY];
  logic [15:0] list_value [CAPACITY];
  int          load_beat = 0;
  int          load_length = 0;
  int          query_position = 0;
  int          query_matches = 0;
  logic [31:0] partials [MAX_LANES];
  logic [63:0] expected_scores [$];

  // stimulus
  logic [64:0]  query_source [$];
  logic [128:0] load_source [$];
  int           query_gap_percent = 0;
  int           score_ready_percent = 100;

  // core clock edges, numbered from 0, and the core reset synchronizer as the specification gives it
  real    edge_time [$];
  longint cycle = -1;
  logic [2:0] core_stages = 3'b000;
  bit     core_held = 1'b1;
  longint core_fall_edge = -1;
  longint core_release_edge = -1;
  bit     query_taken = 1'b0;
  bit     load_taken = 1'b0;
  longint last_accept_edge = -1;
  longint last_beat_edge = -1000;
  longint last_score_edge = -1000;

  // qry_tready changes, by the edge that made them
  logic   ready_seen = 1'b0;
  longint ready_edges [$];
  bit     ready_values [$];

  // configuration clock edges and the configuration reset synchronizer
  real    cfg_edge_time = 0.0;
  logic [2:0] cfg_stages = 3'b000;
  bit     cfg_held = 1'b1;

  // register port state seen from outside
  bit     request_raised = 1'b0;
  bit     request_registered = 1'b0;
  real    request_time = -1.0;
  real    raise_time = -1.0;
  longint raise_edge = -1;
  real    ack_time = -1.0;
  bit     ack_allowed = 1'b0;
  bit     cfg_abort = 1'b0;

  // arithmetic of an element and of a query's end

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

    find_entry(data[31:0], hit, entry_value);
    lane = query_position % lanes;
    if (hit) begin
      partials[lane] = fp32_sum(partials[lane], bf16_product(data[47:32], entry_value));
      query_matches++;
      count_matches++;
    end
    query_position++;
    count_elements++;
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
    end
  endfunction

  // the list load as the reference model performs it, beats past the expected count dropped
  function automatic void accept_beat(input logic [127:0] data, input logic last);
    int expected_beats;
    expected_beats = model_list_len == 0 ? 1 : (model_list_len + 1) / 2;
    if (load_beat == 0) begin
      load_length = model_list_len;
      active_len = model_list_len;
      for (int position = 0; position < CAPACITY; position++) begin
        list_index[position] = 32'hFFFF_FFFF;
        list_value[position] = 16'd0;
      end
    end
    for (int half = 0; half < 2; half++) begin
      if (2 * load_beat + half < load_length && load_beat < expected_beats) begin
        list_index[2 * load_beat + half] = data[64 * half +: 32];
        list_value[2 * load_beat + half] = data[64 * half + 32 +: 16];
      end
    end
    load_beat++;
    if (last) begin
      if (load_beat != expected_beats) begin
        model_load_error = 1'b1;
      end
      count_loads++;
      load_beat = 0;
    end
  endfunction

  function automatic void accept_score(input logic [63:0] data);
    logic [63:0] expected;
    expected = 'x;
    if (expected_scores.size() > 0) begin
      expected = expected_scores.pop_front();
    end
    if (data !== expected) begin
      fail($sformatf("score %0d is %016h, expected %016h", count_queries, data, expected));
    end
    count_queries++;
  endfunction

  // core clock edge

  always @(posedge clk) begin
    bit live;

    edge_time.push_back($realtime);
    cycle++;
    live = rst_n === 1'b1 && !core_held;
    core_stages = {core_stages[1:0], rst_n === 1'b1};
    if (!core_stages[2] && !core_held) begin
      core_held = 1'b1;
      core_fall_edge = cycle;
    end else if (core_stages[2] && core_held) begin
      core_held = 1'b0;
      core_release_edge = cycle;
    end

    if (qry_tready !== ready_seen) begin
      ready_edges.push_back(cycle - 1);
      ready_values.push_back(qry_tready === 1'b1);
      ready_seen = qry_tready;
    end

    query_taken = 1'b0;
    load_taken = 1'b0;
    if (rst_n !== 1'b1 && (qry_tready !== 1'b0 || ld_tready !== 1'b0 || sc_tvalid !== 1'b0)) begin
      fail("a handshake output is not low during the core reset");
    end
    if (live) begin
      if ($isunknown({qry_tready, ld_tready, sc_tvalid})) begin
        fail($sformatf("handshake output unknown (qry_tready %b ld_tready %b sc_tvalid %b)", qry_tready, ld_tready,
                       sc_tvalid));
      end
      if (qry_tready === 1'b1 && ld_tready === 1'b1) begin
        fail("qry_tready and ld_tready high in the same cycle");
      end
      if (enable_known_off && (qry_tready === 1'b1 || ld_tready === 1'b1)) begin
        fail("a ready is high while CTRL.ENABLE is 0");
      end
      if (qry_tvalid === 1'b1 && qry_tready !== 1'b1) begin
        stall_edges.push_back(cycle + 1);
      end
      if (qry_tvalid === 1'b1 && qry_tready === 1'b1) begin
        accept_element(qry_tdata, qry_tlast);
        query_taken = 1'b1;
        last_accept_edge = cycle;
      end
      if (ld_tvalid === 1'b1 && ld_tready === 1'b1) begin
        accept_beat(ld_tdata, ld_tlast);
        load_taken = 1'b1;
        last_beat_edge = cycle;
      end
      if (sc_tvalid === 1'b1 && sc_tready === 1'b1) begin
        accept_score(sc_tdata);
        last_score_edge = cycle;
      end
    end
  end

  // stream drivers, which change inputs at the falling edge and offer nothing while the core is held in reset

  function automatic bit streams_open();
    return rst_n === 1'b1 && !core_held;
  endfunction

  always @(negedge clk) begin
    if (qry_tvalid && !query_taken) begin
      qry_tvalid <= 1'b1;
    end else if (streams_open() && query_source.size() > 0 && $urandom_range(99) >= query_gap_percent) begin
      {qry_tlast, qry_tdata} <= query_source.pop_front();
      qry_tvalid <= 1'b1;
    end else begin
      qry_tvalid <= 1'b0;
    end
  end

  always @(negedge clk) begin
    if (ld_tvalid && !load_taken) begin
      ld_tvalid <= 1'b1;
    end else if (streams_open() && load_source.size() > 0) begin
      {ld_tlast, ld_tdata} <= load_source.pop_front();
      ld_tvalid <= 1'b1;
    end else begin
      ld_tvalid <= 1'b0;
    end
  end

  always @(negedge clk) begin
    sc_tready <= $urandom_range(99) < score_ready_percent;
  end

  // configuration clock edge

  always @(posedge cfg_clk) begin
    cfg_edge_time = $realtime;

    // a raised request is registered at the first edge at which the front end is out of reset
    if (request_raised && cfg_req === 1'b1 && !cfg_held) begin
      request_raised = 1'b0;
      request_registered = 1'b1;
      request_time = $realtime;
      ack_allowed = 1'b1;
    end

    cfg_stages = {cfg_stages[1:0], cfg_rst_n === 1'b1};
    if (!cfg_stages[2]) begin
      cfg_held = 1'b1;
    end else begin
      cfg_held = 1'b0;
    end

    if ($isunknown(cfg_ack)) begin
      fail("cfg_ack unknown");
    end else if (cfg_ack === 1'b1 && (cfg_rst_n !== 1'b1 || !ack_allowed)) begin
      fail("cfg_ack high with no request registered since the configuration reset");
    end
  end

  // clock edges

  function automatic longint first_edge_after(input real t);
    longint k;
    k = longint'(edge_time.size()) - 1;
    while (k > 0 && edge_time[k - 1] > t) begin
      k--;
    end
    return k;
  endfunction

  // time since the last clk edge at or before a time
  function automatic real clk_offset(input real t);
    longint k;
    k = longint'(edge_time.size()) - 1;
    while (k > 0 && edge_time[k] > t) begin
      k--;
    end
    return t - edge_time[k];
  endfunction

  // The usual edge of a request, from the time of the cfg_clk edge that registered it, and one later when that
  // edge came close before a clk edge.
  function automatic void usual_edges(input real registered, output longint low, output longint high);
    longint k;
    k = first_edge_after(registered);
    low = k + PERFORM_EDGES - 1;
    high = edge_time[k] - registered < CLOSE_NS ? low + 1 : low;
  endfunction

  // a request whose usual edge falls after the core reset takes effect is performed at the third edge after
  // the release, or at its usual edge if that is later
  function automatic longint performed_edge(input longint usual);
    if (usual > core_fall_edge && usual <= core_release_edge + SYNC_EDGES) begin
      return core_release_edge + SYNC_EDGES;
    end
    return usual;
  endfunction

  // the first qry_tready change after an edge, -1 if there was none
  function automatic longint ready_change_after(input longint after, output bit value);
    value = 1'b0;
    for (int k = 0; k < ready_edges.size(); k++) begin
      if (ready_edges[k] > after) begin
        value = ready_values[k];
        return ready_edges[k];
      end
    end
    return -1;
  endfunction

  // a point in a clock cycle away from both of its edges
  function automatic real clock_fraction();
    real r;
    r = real'($urandom_range(500)) / 1000.0;
    return r < 0.25 ? 0.15 + r : 0.35 + r;
  endfunction

  // register port

  task automatic cfg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acked);
    int waited;
    read_data = 32'd0;
    acked = 1'b0;
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    request_registered = 1'b0;
    request_time = -1.0;
    raise_time = $realtime;
    raise_edge = cycle;
    request_raised = 1'b1;
    if (write && address == REG_CTRL && data[0]) begin
      enable_known_off = 1'b0;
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
        finish_bench();
      end
    end
    if (cfg_abort) begin
      return;
    end
    ack_time = $realtime;
    acked = 1'b1;
    read_data = cfg_rdata;
    if (!write && $isunknown(read_data)) begin
      fail($sformatf("cfg_rdata %h unknown for register %0d", read_data, address));
    end

    // the acknowledge and the read data hold while cfg_req stays high
    repeat ($urandom_range(2)) begin
      @(posedge cfg_clk);
      if (cfg_abort) begin
        return;
      end
      if (cfg_ack !== 1'b1 || !write && cfg_rdata !== read_data) begin
        fail($sformatf("cfg_ack or cfg_rdata of register %0d changed while cfg_req was high", address));
      end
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
        finish_bench();
      end
    end
    if (!cfg_abort) begin
      ack_allowed = 1'b0;
    end
  endtask

  function automatic bit is_quiet();
    return query_source.size() == 0 && !qry_tvalid && load_source.size() == 0 && !ld_tvalid
           && expected_scores.size() == 0 && query_position == 0 && load_beat == 0
           && cycle > last_beat_edge + LOAD_WRITES + 20 && cycle > last_score_edge + 20;
  endfunction

  function automatic logic [31:0] stall_value(input longint performed, input longint cleared);
    int count;
    count = 0;
    foreach (stall_edges[k]) begin
      if (stall_edges[k] > cleared && stall_edges[k] < performed) begin
        count++;
      end
    end
    return 32'(count);
  endfunction

  // the value that a read performed at an edge returns; counters other than STALLS are read only when quiet
  function automatic logic [31:0] register_value(input logic [5:0] address, input longint performed,
                                                 input longint cleared);
    case (address)
      REG_ID: return {ID_PREFIX, 8'(lanes)};
      REG_CTRL: return {31'd0, model_enable};
      REG_LIST_LEN: return 32'(model_list_len);
      REG_STATUS: return {6'd0, 10'(active_len), 13'd0, 1'b0, 1'b0, model_load_error};
      REG_ELEMENTS: return 32'(count_elements);
      REG_MATCHES: return 32'(count_matches);
      REG_QUERIES: return 32'(count_queries);
      REG_LOADS: return 32'(count_loads);
      REG_STALLS: return stall_value(performed, cleared);
      default: return 32'd0;
    endcase
  endfunction

  // One access checked against the model: the edge that performs it, the value that a read returns, the edge
  // at which a change of ENABLE reaches qry_tready, and the counters that a CLEAR sets to 0.
  task automatic access(input bit write, input logic [5:0] address, input logic [31:0] data, input string where,
                        output logic [31:0] read_data, output longint low, output longint high);
    bit     acked;
    bit     quiet;
    bit     toggles;
    bit     matched;
    bit     value;
    longint usual_low;
    longint usual_high;
    longint change;

    quiet = is_quiet() && rst_n === 1'b1;
    toggles = write && address == REG_CTRL && data[0] != model_enable;
    cfg_access(write, address, data, read_data, acked);
    if (!acked) begin
      fail($sformatf("%s: the access to register %0d was not acknowledged", where, address));
      return;
    end
    access_count++;
    usual_edges(request_time, usual_low, usual_high);
    if (usual_high > usual_low) begin
      close_count++;
    end
    low = performed_edge(usual_low);
    high = performed_edge(usual_high);
    if (high >= edge_time.size() || ack_time <= edge_time[low]) begin
      fail($sformatf("%s: cfg_ack for register %0d came before the edge that performs it (%0d)", where, address,
                     low));
      return;
    end

    if (!write) begin
      if (address == REG_STALLS) begin
        timed_count++;
      end
      matched = 1'b0;
      for (int r = 0; r < 2; r++) begin
        for (int c = 0; c < 2; c++) begin
          if (read_data === register_value(address, r == 0 ? low : high, c == 0 ? clear_low : clear_high)) begin
            matched = 1'b1;
          end
        end
      end
      if (!matched) begin
        fail($sformatf("%s: register %0d reads %08h, expected %08h (performed at edge %0d)", where, address,
                       read_data, register_value(address, low, clear_low), low));
      end
      return;
    end

    case (address)
      REG_CTRL: begin
        // qry_tready rises at the edge after ENABLE 1 takes effect, and is low by then after ENABLE 0
        if (toggles && quiet) begin
          timed_count++;
          change = ready_change_after(raise_edge, value);
          if (change < low + int'(data[0]) || change > high + 1 || value != data[0]) begin
            fail($sformatf("%s: ENABLE %0d performed at edge %0d reached qry_tready at edge %0d, expected %0d", where,
                           data[0], low, change, low + 1));
          end
        end
        model_enable = data[0];
        if (!data[0]) begin
          enable_known_off = 1'b1;
        end
        if (data[1]) begin
          count_elements = 0;
          count_matches = 0;
          count_queries = 0;
          count_loads = 0;
          clear_low = low;
          clear_high = high;
          clear_count++;
        end
      end
      REG_LIST_LEN: begin
        model_list_len = data > 32'd512 ? 512 : int'(data);
      end
      REG_STATUS: begin
        if (data[0]) begin
          model_load_error = 1'b0;
        end
      end
      default: begin
      end
    endcase
  endtask

  task automatic write_register(input logic [5:0] address, input logic [31:0] data, input string where);
    logic [31:0] ignored;
    longint      low;
    longint      high;
    access(1'b1, address, data, where, ignored, low, high);
  endtask

  task automatic check_register(input logic [5:0] address, input string where);
    logic [31:0] ignored;
    longint      low;
    longint      high;
    access(1'b0, address, 32'd0, where, ignored, low, high);
  endtask

  task automatic idle_cfg_cycles(input int most);
    repeat ($urandom_range(most)) begin
      @(posedge cfg_clk);
    end
  endtask

  // every listed register and one unlisted number
  task automatic sweep(input string where);
    for (int address = 0; address <= 8; address++) begin
      check_register(6'(address), where);
    end
    check_register(6'($urandom_range(63, 9)), where);
  endtask

  // resets, each changed away from its own clock's edges

  function automatic void reset_model();
    model_enable = 1'b0;
    model_list_len = 0;
    model_load_error = 1'b0;
    active_len = 0;
    count_elements = 0;
    count_matches = 0;
    count_queries = 0;
    count_loads = 0;
    stall_edges.delete();
    clear_low = -1;
    clear_high = -1;
    query_source.delete();
    load_source.delete();
    expected_scores.delete();
    query_position = 0;
    query_matches = 0;
    load_beat = 0;
    for (int k = 0; k < MAX_LANES; k++) begin
      partials[k] = 32'd0;
    end
  endfunction

  task automatic core_reset_fall();
    @(posedge clk);
    #(core_ns * clock_fraction());
    rst_n = 1'b0;
    qry_tvalid = 1'b0;
    ld_tvalid = 1'b0;
    reset_model();
    #0.001;
    if (qry_tready !== 1'b0 || ld_tready !== 1'b0 || sc_tvalid !== 1'b0) begin
      fail("handshake outputs not forced low at once by rst_n");
    end
  endtask

  task automatic core_reset_rise(input real fall_time, input real extra_ns);
    if (fall_time + RESET_NS + extra_ns > $realtime) begin
      #(fall_time + RESET_NS + extra_ns - $realtime);
    end
    @(posedge clk);
    #(core_ns * clock_fraction());
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset_fall();
    cfg_rst_n = 1'b0;
    cfg_abort = 1'b1;
    ack_allowed = 1'b0;
    #0.001;
    if (cfg_ack !== 1'b0) begin
      fail("cfg_ack not forced low at once by cfg_rst_n");
    end
  endtask

  task automatic cfg_reset_rise(input real fall_time, input real extra_ns);
    if (fall_time + RESET_NS + extra_ns > $realtime) begin
      #(fall_time + RESET_NS + extra_ns - $realtime);
    end
    @(posedge cfg_clk);
    #(cfg_ns * clock_fraction());
    cfg_rst_n = 1'b1;
    cfg_abort = 1'b0;
  endtask

  task automatic wait_core_released();
    while (rst_n !== 1'b1 || core_held) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_cfg_released();
    while (cfg_rst_n !== 1'b1) begin
      @(negedge cfg_clk);
    end
  endtask

  // waiting

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_quiet(input string where);
    int waited;
    waited = 0;
    while (!is_quiet()) begin
      @(negedge clk);
      waited++;
      if (waited > DRAIN_TIMEOUT) begin
        fail($sformatf("%s: engine did not drain (%0d elements unsent, %0d scores missing)", where,
                       query_source.size(), expected_scores.size()));
        finish_bench();
      end
    end
  endtask

  // traffic

  function automatic logic [15:0] random_value();
    return {1'($urandom), 8'($urandom_range(134, 120)), 7'($urandom)};
  endfunction

  function automatic logic [31:0] list_key(input bit hit);
    logic [31:0] key;
    if (active_len == 0) begin
      return 32'($urandom);
    end
    key = list_index[$urandom_range(active_len - 1)];
    return hit ? key : key + 32'd1;
  endfunction

  function automatic void push_query(input int length, input int hit_percent);
    logic [15:0] tag;
    tag = 16'($urandom);
    for (int element = 0; element < length; element++) begin
      query_source.push_back({element == length - 1, tag, random_value(), list_key($urandom_range(99) < hit_percent)});
    end
  endfunction

  // ascending even indices, so that every odd key misses; beats sent is the packet's length, the last with tlast
  task automatic load_list(input int length, input int beats, input string where);
    logic [31:0] key;
    logic [31:0] index [CAPACITY];
    logic [15:0] value [CAPACITY];

    key = 32'(2 * $urandom_range(1000));
    for (int position = 0; position < CAPACITY; position++) begin
      index[position] = key;
      value[position] = random_value();
      key = key + 32'(2 * $urandom_range(40, 1));
    end
    write_register(REG_LIST_LEN, 32'(length), where);
    for (int beat = 0; beat < beats; beat++) begin
      load_source.push_back({beat == beats - 1, 16'd0, value[2 * beat + 1], index[2 * beat + 1], 16'd0,
                             value[2 * beat], index[2 * beat]});
    end
    wait_quiet(where);
  endtask

  // register writes, reads and read-only numbers

  task automatic test_writes();
    int          length;
    logic [31:0] ignored;
    longint      low;
    longint      high;

    write_register(REG_CTRL, 32'hFFFF_FFFC, "CTRL with only unused bits");
    check_register(REG_CTRL, "CTRL with only unused bits");
    write_register(REG_CTRL, 32'd1, "ENABLE");
    check_register(REG_CTRL, "ENABLE");
    write_register(REG_CTRL, 32'd3, "CLEAR with ENABLE");
    check_register(REG_CTRL, "CLEAR reads 0");
    write_register(REG_CTRL, 32'd2, "CLEAR without ENABLE");
    check_register(REG_CTRL, "CLEAR without ENABLE");
    write_register(REG_CTRL, 32'hFFFF_FFFF, "CTRL all ones");
    check_register(REG_CTRL, "CTRL all ones");

    for (int trial = 0; trial < 10; trial++) begin
      case (trial)
        0: length = 0;
        1: length = 1;
        2: length = 511;
        3: length = 512;
        4: length = 513;
        5: length = 1024;
        6: length = 1025;
        7: length = 32'hFFFF_FFFF;
        8: length = $urandom_range(511, 2);
        default: length = 32'h8000_0000 | 32'($urandom);
      endcase
      write_register(REG_LIST_LEN, 32'(length), $sformatf("LIST_LEN written %08h", length));
      check_register(REG_LIST_LEN, $sformatf("LIST_LEN written %08h", length));
    end

    // read-only and unlisted numbers ignore writes
    write_register(REG_ID, 32'd0, "write to ID");
    write_register(REG_STATUS, 32'hFFFF_FFFE, "STATUS written without bit 0");
    for (int address = 4; address <= 8; address++) begin
      write_register(6'(address), 32'hFFFF_FFFF, "write to a counter");
    end
    write_register(6'd9, 32'hFFFF_FFFF, "write to register 9");
    write_register(6'd63, 32'hFFFF_FFFF, "write to register 63");
    write_register(6'($urandom_range(62, 10)), 32'hFFFF_FFFF, "write to an unlisted register");
    check_register(6'd9, "register 9");
    check_register(6'd63, "register 63");
    sweep("after writes to read-only and unlisted registers");
  endtask

  // a list load, queries, a packet that ends early and the load error that it sets

  task automatic test_traffic();
    int length;

    query_gap_percent = 20;
    score_ready_percent = 70;
    write_register(REG_CTRL, 32'd1, "ENABLE for traffic");
    length = $urandom_range(48, 9);
    load_list(length, (length + 1) / 2, "list load");
    for (int query = 0; query < 10; query++) begin
      push_query($urandom_range(6, 1), 60);
    end
    wait_quiet("queries");
    sweep("after queries");

    // counters ignore writes of 0 as well
    for (int address = 4; address <= 8; address++) begin
      write_register(6'(address), 32'd0, "write of 0 to a counter");
    end

    // a packet of 6 entries that ends on its second beat writes 4 of them
    load_list(6, 2, "packet ending early");
    sweep("after a packet ending early");
    write_register(REG_STATUS, 32'hFFFF_FFFE, "STATUS written without bit 0");
    check_register(REG_STATUS, "LOAD_ERROR kept");
    for (int query = 0; query < 6; query++) begin
      push_query($urandom_range(4, 1), 70);
    end
    wait_quiet("queries on the short list");
    write_register(REG_STATUS, 32'd1, "LOAD_ERROR cleared");
    sweep("after LOAD_ERROR is cleared");
  endtask

  // ENABLE 0 holds an offered element, and STALLS counts every cycle; reads and CLEARs of it land on exact edges

  task automatic test_clear();
    logic [31:0] data;
    longint      low;
    longint      high;

    write_register(REG_CTRL, 32'd0, "ENABLE 0 before the stall");
    push_query(1, 100);
    wait_cycles(3);
    for (int trial = 0; trial < 5; trial++) begin
      idle_cfg_cycles(3);
      access(1'b0, REG_STALLS, 32'd0, "STALLS during a stall", data, low, high);
      idle_cfg_cycles(3);
      access(1'b1, REG_CTRL, 32'd2, "CLEAR during a stall", data, low, high);
      $display("CLEAR %0d registered %0.3f ns into a clk cycle, performed at edge %0d", trial,
               clk_offset(request_time), low);
    end
    access(1'b0, REG_STALLS, 32'd0, "STALLS after the last CLEAR", data, low, high);
    access(1'b1, REG_CTRL, 32'd1, "ENABLE ending the stall", data, low, high);
    wait_quiet("stalled query");
    if (last_accept_edge < low + 2 || last_accept_edge > high + 2) begin
      fail($sformatf("element held by ENABLE 0 taken at edge %0d, ENABLE was performed at edge %0d", last_accept_edge,
                     low));
    end
    sweep("after the stall");
  endtask

  // after the stall and the traffic every counter is nonzero, and CLEAR sets them all to 0
  task automatic test_quiet_clear();
    if (count_elements == 0 || count_matches == 0 || count_queries == 0 || count_loads == 0
        || stall_value(cycle + 1, clear_high) == 0) begin
      fail("a counter is still 0 before the CLEAR in quiet");
    end
    write_register(REG_CTRL, 32'd3, "CLEAR in quiet");
    sweep("after CLEAR in quiet");
  endtask

  // A core reset against a register request in flight. With raise_cycles at 0, rst_n falls fall_cycles clk cycles
  // after the request is raised; otherwise the request is raised raise_cycles cfg_clk cycles after rst_n falls.
  // Kind 0 writes ENABLE 1, kind 1 writes LIST_LEN, and kind 2 reads LIST_LEN.
  task automatic core_reset_trial(input int trial, input int kind, input int fall_cycles, input int raise_cycles,
                                  input bit busy);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] stored;
    logic [31:0] read_data;
    logic [31:0] data;
    bit          acked;
    bit          rose;
    bit          matched;
    bit          cleared;
    real         fall_time;
    real         fall_offset;
    longint      usual_low;
    longint      usual_high;
    longint      usual;
    longint      performed;
    longint      change;
    longint      low;
    longint      high;
    string       where;
    string       outcome;

    where = $sformatf("core reset %0d", trial);
    previous = 32'($urandom_range(512, 1));
    value = 32'($urandom);
    stored = value > 32'd512 ? 32'd512 : value;
    if (stored == previous || stored == 32'd0) begin
      value = previous - 32'd1 == 32'd0 ? 32'd513 : previous - 32'd1;
      stored = value > 32'd512 ? 32'd512 : value;
    end
    write_register(REG_LIST_LEN, previous, where);
    if (busy) begin
      write_register(REG_CTRL, 32'd1, where);
      for (int query = 0; query < 8; query++) begin
        push_query($urandom_range(5, 1), 0);
      end
      wait_cycles($urandom_range(12, 2));
    end
    enable_known_off = 1'b0;

    fork
      begin
        if (raise_cycles > 0) begin
          wait (rst_n === 1'b0);
          repeat (raise_cycles - 1) begin
            @(negedge cfg_clk);
          end
        end
        cfg_access(kind != 2, kind == 0 ? REG_CTRL : REG_LIST_LEN, kind == 0 ? 32'd1 : value, read_data, acked);
      end
      begin
        if (raise_cycles == 0) begin
          wait (cfg_req === 1'b1);
          repeat (fall_cycles) begin
            @(posedge clk);
          end
        end
        core_reset_fall();
        fall_time = $realtime;
        fall_offset = $realtime - cfg_edge_time;
        core_reset_rise(fall_time, real'($urandom_range(3000)) / 1000.0);
      end
    join
    wait_core_released();
    core_reset_count++;
    if (!acked) begin
      fail($sformatf("%s: the request was not acknowledged", where));
    end

    // the outcome of each edge at which the request may have been taken
    usual_edges(request_time, usual_low, usual_high);
    if (kind == 1) begin
      cfg_access(1'b0, REG_LIST_LEN, 32'd0, data, acked);
    end
    wait_cycles(4);
    change = ready_change_after(core_release_edge, rose);
    matched = 1'b0;
    for (usual = usual_low; usual <= usual_high; usual++) begin
      cleared = usual <= core_fall_edge;
      performed = performed_edge(usual);
      case (kind)
        0: begin
          if (cleared ? change < 0 : change == performed + 1 && rose) begin
            matched = 1'b1;
            model_enable = !cleared;
          end
        end
        1: begin
          if (data === (cleared ? 32'd0 : stored)) begin
            matched = 1'b1;
            model_list_len = int'(data);
          end
        end
        default: begin
          if (read_data === (cleared ? previous : 32'd0)) begin
            matched = 1'b1;
          end
        end
      endcase
      if (matched) begin
        outcome = cleared ? $sformatf("performed at edge %0d and cleared", usual)
                          : $sformatf("performed at edge %0d", performed);
        break;
      end
    end
    if (!matched) begin
      fail($sformatf("%s: request of usual edge %0d, reset edges %0d to %0d, not performed as specified (%s)",
                     where, usual_low, core_fall_edge, core_release_edge,
                     kind == 0 ? $sformatf("qry_tready rose at edge %0d", change)
                               : $sformatf("LIST_LEN %0d", kind == 1 ? data : read_data)));
      outcome = "wrong";
      model_enable = kind == 0 && change >= 0 && rose;
      model_list_len = kind == 1 ? int'(data) : 0;
    end
    enable_known_off = !model_enable;
    $display("core reset %0d: kind %0d, rst_n fell %0.3f ns after a cfg_clk edge, usual edge %0d, reset %0d to %0d, %s",
             trial, kind, fall_offset, usual_low, core_fall_edge, core_release_edge, outcome);
    sweep(where);
  endtask

  // A configuration reset against a register request. cfg_rst_n falls in the cfg_clk cycle shift cycles after
  // the one in which the request is raised, or -shift cycles before it. A request registered at one of the
  // three edges after the fall, or earlier, is performed and never acknowledged; a later one is not performed.
  task automatic cfg_reset_trial(input int trial, input int kind, input int shift);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] read_data;
    logic [31:0] data;
    bit          acked;
    bit          toggled;
    bit          registered;
    bit          enable_before;
    real         trial_start;
    real         registered_time;
    real         fall_time;
    real         fall_offset;
    longint      usual_low;
    longint      usual_high;
    longint      change;
    longint      after_edge;
    longint      low;
    longint      high;
    string       where;

    where = $sformatf("configuration reset %0d", trial);
    trial_start = $realtime;
    previous = 32'($urandom_range(512, 1));
    value = previous == 32'd512 ? 32'd1 : previous + 32'd1;
    write_register(REG_LIST_LEN, previous, where);
    enable_before = model_enable;
    after_edge = cycle;
    if (kind == 0 && !model_enable) begin
      enable_known_off = 1'b0;
    end

    @(posedge cfg_clk);
    fork
      begin
        repeat (shift < 0 ? -shift : 0) begin
          @(posedge cfg_clk);
        end
        cfg_access(kind != 2, kind == 0 ? REG_CTRL : REG_LIST_LEN, kind == 0 ? 32'(!enable_before) : value,
                   read_data, acked);
      end
      begin
        repeat (shift > 0 ? shift : 0) begin
          @(posedge cfg_clk);
        end
        #(cfg_ns * clock_fraction());
        cfg_reset_fall();
        fall_time = $realtime;
        fall_offset = clk_offset($realtime);

        // the requester drops cfg_req once the synchronized reset holds and a cycle after it raised it
        do begin
          @(negedge cfg_clk);
        end while (!cfg_held || raise_time < trial_start || $realtime - raise_time < cfg_ns / 2.0);
        repeat ($urandom_range(1)) begin
          @(negedge cfg_clk);
        end
        cfg_req = 1'b0;
        request_raised = 1'b0;
        cfg_reset_rise(fall_time, real'($urandom_range(4000)) / 1000.0);
      end
    join
    cfg_reset_count++;
    registered = request_registered;
    registered_time = request_time;
    wait_cfg_released();

    // an access in the first cycle after the reset ends, which toggles ENABLE so that its edge is seen
    if (kind == 0 && registered) begin
      model_enable = !enable_before;
    end
    write_register(REG_CTRL, 32'(!model_enable), {where, ", first access"});

    if (registered) begin
      usual_edges(registered_time, usual_low, usual_high);
    end
    case (kind)
      0: begin
        change = ready_change_after(after_edge, toggled);
        if (registered ? change < usual_low + int'(!enable_before) || change > usual_high + 1
                         || toggled == enable_before
                       : change <= raise_edge || toggled != !enable_before) begin
          fail($sformatf("%s: ENABLE write %s reached qry_tready at edge %0d", where,
                         registered ? "registered" : "not registered", change));
        end
      end
      1: begin
        cfg_access(1'b0, REG_LIST_LEN, 32'd0, data, acked);
        if (data !== (registered ? value : previous)) begin
          fail($sformatf("%s: LIST_LEN write %s, LIST_LEN reads %0d", where,
                         registered ? "registered" : "not registered", data));
        end
        model_list_len = int'(data);
      end
      default: begin
      end
    endcase
    $display("configuration reset %0d: kind %0d, shift %0d, cfg_rst_n fell %0.3f ns into a clk cycle, request %s",
             trial, kind, shift, fall_offset, registered ? $sformatf("registered, usual edge %0d", usual_low)
                                                         : "not registered");
    sweep(where);
  endtask

  // both resets from time zero, released in either order, then an access at the first cfg_clk cycle after
  task automatic power_up();
    logic [31:0] id;
    logic [31:0] ignored;
    bit          acked;
    longint      low;
    longint      high;

    fork
      core_reset_rise(0.0, real'($urandom_range(6000)) / 1000.0);
      cfg_reset_rise(0.0, real'($urandom_range(6000)) / 1000.0);
    join
    both_reset_count++;
    access(1'b1, REG_CTRL, 32'd1, "first access after power-up", ignored, low, high);
    $display("power-up: core released at edge %0d, first access performed at edge %0d", core_release_edge, low);

    cfg_access(1'b0, REG_ID, 32'd0, id, acked);
    if (!acked || id[31:8] !== ID_PREFIX || id[7:0] < 8'd1 || id[7:0] > 8'(MAX_LANES)) begin
      fail($sformatf("ID reads %08h", id));
      finish_bench();
    end
    lanes = int'(id[7:0]);
    $display("lanes %0d", lanes);
    sweep("after power-up");
  endtask

  // both resets in either order, each at least the minimum length, then an access at the first cfg_clk cycle
  task automatic both_reset_trial(input int trial);
    logic [31:0] ignored;
    longint      low;
    longint      high;
    real         core_fall;
    real         cfg_fall;
    string       where;

    where = $sformatf("both resets %0d", trial);
    fork
      begin
        #(real'($urandom_range(6000)) / 1000.0);
        core_reset_fall();
        core_fall = $realtime;
        core_reset_rise(core_fall, real'($urandom_range(6000)) / 1000.0);
      end
      begin
        #(real'($urandom_range(6000)) / 1000.0);
        @(posedge cfg_clk);
        #(cfg_ns * clock_fraction());
        cfg_reset_fall();
        cfg_fall = $realtime;
        cfg_reset_rise(cfg_fall, real'($urandom_range(6000)) / 1000.0);
      end
    join
    both_reset_count++;
    enable_known_off = 1'b1;
    access(1'b1, REG_CTRL, 32'd1, {where, ", first access"}, ignored, low, high);
    $display("%s: cfg_rst_n fell %0.3f ns after rst_n, core released at edge %0d, first access performed at edge %0d",
             where, cfg_fall - core_fall, core_release_edge, low);
    sweep(where);
  endtask

  task automatic run_test();
    power_up();
    test_writes();
    test_clear();
    test_traffic();
    test_quiet_clear();

    for (int trial = 0; trial < 10; trial++) begin
      core_reset_trial(trial, trial % 3, trial, 0, trial % 4 == 1);
    end
    for (int trial = 10; trial < 16; trial++) begin
      core_reset_trial(trial, trial % 3, 0, trial - 9, trial % 4 == 1);
    end
    for (int trial = 0; trial < 16; trial++) begin
      cfg_reset_trial(trial, trial % 3, trial - 4);
    end
    for (int trial = 1; trial <= 2; trial++) begin
      both_reset_trial(trial);
    end

    // traffic still scores after all of them
    write_register(REG_CTRL, 32'd1, "ENABLE after the resets");
    load_list(20, 10, "list after the resets");
    for (int query = 0; query < 6; query++) begin
      push_query($urandom_range(4, 1), 60);
    end
    wait_quiet("queries after the resets");
    sweep("after the resets");
  endtask

  // run

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("core_ns=%f", core_ns));
    void'($urandom(seed));
    core_high_ns = real'(int'(core_ns * 500.0)) / 1000.0;
    core_low_ns = core_ns - core_high_ns;
    cfg_phase_ns = real'($urandom_range(3999)) / 1000.0;
    for (int k = 0; k < MAX_LANES; k++) begin
      partials[k] = 32'd0;
    end
    $display("seed %0d clk %0.3f ns cfg_clk %0.3f ns, cfg_clk phase %0.3f ns", seed, core_ns, cfg_ns, cfg_phase_ns);
    fork
      forever begin
        #(core_low_ns);
        clk = 1'b1;
        #(core_high_ns);
        clk = 1'b0;
      end
      begin
        #(cfg_phase_ns);
        forever begin
          #(cfg_ns / 2.0);
          cfg_clk = ~cfg_clk;
        end
      end
      begin
        #(200_000.0);
        fail("watchdog: the run took too long");
        finish_bench();
      end
      begin
        run_test();
        $display("accesses %0d (%0d checked to the edge, %0d registered close before a clk edge), CLEARs %0d",
                 access_count, timed_count, close_count, clear_count);
        $display("resets: core %0d, configuration %0d, both %0d", core_reset_count, cfg_reset_count,
                 both_reset_count);
        finish_bench();
      end
    join_none
  end

endmodule
