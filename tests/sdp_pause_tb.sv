module sdp_pause_tb;

  import sdp_tb_arith::*;

  localparam int CAPACITY = 512;
  localparam int LOAD_WRITES = 256;
  localparam int CFG_TIMEOUT = 200;
  localparam int DRAIN_TIMEOUT = 5000;
  localparam int FILL_CYCLES = 80;
  localparam int STREAM_CYCLES = 160;
  localparam int LONGEST_PAUSE = 40;
  localparam int CONFIRM_PAUSES = 2;

  // reducer pause with the score FIFO full that the open-query depth must carry after a burst
  localparam int PAUSE_MARGIN = 8;

  // edges from the acceptance of a one-element query by an idle engine to the reducer's start of it
  localparam int FIRST_START = 29;

  // edges from a transfer that frees a full score FIFO to the reducer's next start, and to the next acceptance
  localparam int START_AFTER_TRANSFER = 2;
  localparam int RESUME_EDGES = 4;

  localparam logic [5:0] REG_ID = 6'd0;
  localparam logic [5:0] REG_CTRL = 6'd1;
  localparam logic [5:0] REG_LIST_LEN = 6'd2;
  localparam logic [5:0] REG_STALLS = 6'd8;

  int  seed = 1;
  real period_ns = 1.0;
  real cfg_period_ns = 4.0;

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

  int lanes = 4;

  // list in use
  logic [31:0] list_index [CAPACITY];
  logic [15:0] list_value [CAPACITY];
  int          active_len = 0;

  // model of the open query and of the scores due
  int          query_position = 0;
  int          query_matches = 0;
  logic [31:0] partials [8];
  logic [63:0] expected_scores [$];

  // stimulus
  logic [64:0]  query_source [$];
  longint       query_offer [$];
  logic [128:0] load_source [$];

  // port monitor
  longint cycle = 0;
  bit     query_taken = 1'b0;
  bit     load_taken = 1'b0;
  longint sent_scores = 0;
  longint port_stalls = 0;
  bit     marking = 1'b0;
  longint burst_edge = -1;
  longint first_score_edge = -1;
  longint stall_start_edge = -1;
  longint stall_end_edge = -1;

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
      expected_scores.push_back({query_matches[15:0], data[63:48], score});
      for (int k = 0; k < 8; k++) begin
        partials[k] = 32'd0;
      end
      query_position = 0;
      query_matches = 0;
    end
  endfunction

  function automatic void accept_score(input logic [63:0] data);
    logic [63:0] expected;
    expected = 'x;
    if (expected_scores.size() > 0) begin
      expected = expected_scores.pop_front();
    end
    if (data !== expected) begin
      fail($sformatf("score %0d is %016h, expected %016h", sent_scores, data, expected));
    end
    sent_scores++;
  endfunction

  // core clock edge

  always @(posedge clk) begin
    cycle++;
    query_taken = 1'b0;
    load_taken = 1'b0;
    if (rst_n === 1'b1) begin
      if (qry_tvalid === 1'b1 && qry_tready !== 1'b1) begin
        port_stalls++;
        if (stall_start_edge < 0) begin
          stall_start_edge = cycle;
        end
      end
      if (qry_tvalid === 1'b1 && qry_tready === 1'b1) begin
        accept_element(qry_tdata, qry_tlast);
        query_taken = 1'b1;
        if (marking && burst_edge < 0) begin
          burst_edge = cycle;
        end
        if (stall_start_edge >= 0 && stall_end_edge < 0) begin
          stall_end_edge = cycle;
        end
      end
      if (ld_tvalid === 1'b1 && ld_tready === 1'b1) begin
        load_taken = 1'b1;
      end
      if (sc_tvalid === 1'b1 && sc_tready === 1'b1) begin
        accept_score(sc_tdata);
        if (marking && first_score_edge < 0) begin
          first_score_edge = cycle;
        end
      end
    end
  end

  // stream drivers, which change inputs at the falling edge

  always @(negedge clk) begin
    if (qry_tvalid && !query_taken) begin
      qry_tvalid <= 1'b1;
    end else if (query_source.size() > 0 && cycle >= query_offer[0]) begin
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

  task automatic read_register(input logic [5:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'd0, data);
  endtask

  // reset, lane count, enable and a full list of even indices, so that every odd key misses

  task automatic start_engine();
    logic [31:0] id;
    logic [31:0] key;

    #(16.0 + $urandom_range(8));
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    read_register(REG_ID, id);
    lanes = int'(id[7:0]);
    $display("lanes %0d", lanes);
    if (lanes < 1 || lanes > 8) begin
      fail($sformatf("ID reads %08h", id));
      finish_bench();
    end
    write_register(REG_CTRL, 32'd1);

    key = 32'(2 * $urandom_range(500));
    for (int position = 0; position < CAPACITY; position++) begin
      list_index[position] = key;
      list_value[position] = {1'($urandom), 8'($urandom_range(134, 120)), 7'($urandom)};
      key = key + 32'(2 * $urandom_range(40, 1));
    end
    write_register(REG_LIST_LEN, 32'(CAPACITY));
    for (int beat = 0; beat < CAPACITY / 2; beat++) begin
      load_source.push_back({beat == CAPACITY / 2 - 1, 16'd0, list_value[2 * beat + 1], list_index[2 * beat + 1],
                             16'd0, list_value[2 * beat], list_index[2 * beat]});
    end
    active_len = CAPACITY;
    while (load_source.size() > 0 || ld_tvalid) begin
      @(negedge clk);
    end
    wait_cycles(LOAD_WRITES + 20);
  endtask

  function automatic void push_query(input bit hit, input longint offer_cycle);
    logic [31:0] key;
    key = list_index[$urandom_range(active_len - 1)];
    query_source.push_back({1'b1, 16'($urandom), 1'($urandom), 8'($urandom_range(134, 120)), 7'($urandom),
                            hit ? key : key + 32'd1});
    query_offer.push_back(offer_cycle);
  endfunction

  // At five lanes a stream of one-element queries that all match needs nine accumulator cycles in every
  // eight and stalls without any pause, so there every third query of the stream misses.
  function automatic bit stream_hit(input int query);
    return 4 + lanes <= 8 || query % 3 != 2;
  endfunction

  // waiting

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_sent(input string where);
    int waited;
    waited = 0;
    while (query_source.size() > 0 || qry_tvalid) begin
      @(negedge clk);
      waited++;
      if (waited > DRAIN_TIMEOUT) begin
        fail($sformatf("%s: %0d elements unsent", where, query_source.size()));
        finish_bench();
      end
    end
  endtask

  task automatic wait_drained(input string where);
    int waited;
    wait_sent(where);
    waited = 0;
    while (expected_scores.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > DRAIN_TIMEOUT) begin
        fail($sformatf("%s: %0d scores missing", where, expected_scores.size()));
        finish_bench();
      end
    end
    wait_cycles(20);
  endtask

  // One trial: the score FIFO and the output register are filled first, so that the reducer can start
  // nothing. The burst and the stream then run with sc_tready low until the transfer that lets the reducer
  // start the burst's first query the given number of cycles after the edge at which it could have. The
  // stream keeps its slots at L/8 from the burst's first query, so the burst takes the first 2L of them,
  // or with ahead set it starts at L/8 after the burst and stays 2L(1 - L/8) queries ahead of that rate.

  task automatic run_trial(input int pause, input bit ahead, output longint stalls);
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    longint      offer;
    longint      release_edge;
    int          slot;
    int          delay;

    read_register(REG_STALLS, stalls_before);
    port_stalls = 0;
    stall_start_edge = -1;
    stall_end_edge = -1;
    burst_edge = -1;
    first_score_edge = -1;

    // score FIFO and output register
    for (int query = 0; query < 3 * lanes + 2; query++) begin
      push_query(1'b1, cycle);
    end
    wait_sent("fill");
    wait_cycles(FILL_CYCLES);
    if (sc_tvalid !== 1'b1 || expected_scores.size() != 3 * lanes + 2) begin
      fail($sformatf("pause %0d: %0d scores held and sc_tvalid %b after the fill", pause, expected_scores.size(),
                     sc_tvalid));
    end

    // burst and stream
    marking = 1'b1;
    offer = cycle + 1;
    for (int query = 0; query < 2 * lanes; query++) begin
      push_query(1'b1, offer);
    end
    for (int query = 0; query < STREAM_CYCLES * lanes / 8; query++) begin
      slot = ahead ? 2 * lanes + 8 * query / lanes : 8 * (2 * lanes + query) / lanes;
      push_query(stream_hit(query), offer + longint'(slot));
    end
    while (burst_edge < 0) begin
      @(negedge clk);
    end
    delay = FIRST_START + pause - START_AFTER_TRANSFER;
    release_edge = burst_edge + longint'(delay);
    while (cycle < release_edge - 1) begin
      @(negedge clk);
    end
    sc_tready = 1'b1;
    wait_drained($sformatf("pause %0d", pause));
    sc_tready = 1'b0;
    marking = 1'b0;

    read_register(REG_STALLS, stalls_after);
    stalls = longint'(stalls_after) - longint'(stalls_before);
    if (first_score_edge != release_edge) begin
      fail($sformatf("pause %0d: first score taken at edge %0d, expected %0d", pause, first_score_edge, release_edge));
    end
    if (stalls != port_stalls) begin
      fail($sformatf("pause %0d: STALLS rose by %0d, the ports saw %0d stall cycles", pause, stalls, port_stalls));
    end
    if (stalls == 0) begin
      $display("pause %0d: STALLS +0", pause);
    end else begin
      $display("pause %0d: STALLS +%0d, qry_tready low from %0d to %0d edges after the burst's first element", pause,
               stalls, stall_start_edge - burst_edge, stall_end_edge - burst_edge);
      if (stall_end_edge != release_edge + longint'(RESUME_EDGES) || stall_end_edge - stall_start_edge != stalls) begin
        fail($sformatf("pause %0d: %0d stall cycles, the first from %0d to %0d edges after the first score, %s %0d",
                       pause, stalls, stall_start_edge - release_edge, stall_end_edge - release_edge,
                       "expected one stall ending at", RESUME_EDGES));
      end
    end
  endtask

  // pauses of increasing length up to the first that stalls, and a few longer ones

  task automatic scan_pauses(input bit ahead, output int first_stall);
    longint stalls;
    first_stall = -1;
    for (int pause = 0; pause <= LONGEST_PAUSE; pause++) begin
      run_trial(pause, ahead, stalls);
      if (stalls != 0 && first_stall < 0) begin
        first_stall = pause;
      end
      if (stalls == 0 && first_stall >= 0) begin
        fail($sformatf("no stall at a pause of %0d cycles after one at %0d", pause, first_stall));
      end
      if (first_stall >= 0 && pause >= first_stall + CONFIRM_PAUSES) begin
        break;
      end
    end
    if (first_stall < 0) begin
      fail($sformatf("no stall up to a pause of %0d cycles", LONGEST_PAUSE));
    end
  endtask

  task automatic run_test();
    int in_slots;
    int ahead_of_rate;

    start_engine();
    wait_cycles(4);

    $display("burst of %0d queries in the stream's first slots at L/8", 2 * lanes);
    scan_pauses(1'b0, in_slots);
    $display("burst of %0d queries ahead of the stream at L/8", 2 * lanes);
    scan_pauses(1'b1, ahead_of_rate);

    $display("pause: first stall at a reducer pause of %0d cycles with the burst in the stream's slots, %0d with %s",
             in_slots, ahead_of_rate, $sformatf("it ahead, at %0d lanes", lanes));
    if (in_slots >= 0 && in_slots <= PAUSE_MARGIN) begin
      fail($sformatf("STALLS rose at a pause of %0d cycles after a burst in the stream's slots, %s %0d", in_slots,
                     "within the specification's margin of", PAUSE_MARGIN));
    end
    if (ahead_of_rate == 0) begin
      fail("STALLS rose without a pause after a burst ahead of the stream");
    end
  endtask

  // run

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    for (int k = 0; k < 8; k++) begin
      partials[k] = 32'd0;
    end
    $display("test pause seed %0d clk %0.3f ns", seed, period_ns);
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
