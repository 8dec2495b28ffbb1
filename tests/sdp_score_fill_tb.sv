module sdp_score_fill_tb;

  import sdp_tb_arith::*;

  localparam int CAPACITY = 512;
  localparam int LOAD_WRITES = 256;
  localparam int CFG_TIMEOUT = 200;
  localparam int DRAIN_TIMEOUT = 2000;
  localparam int WATCHDOG_CYCLES = 40000;

  // Cycles from the last element of a fill until all of its scores are held. An isolated element is scored
  // 29 + 3L edges after its acceptance, and the wait leaves several times that for the lanes' backlog.
  localparam int FILL_CYCLES = 160;

  localparam logic [5:0] REG_ID = 6'd0;
  localparam logic [5:0] REG_CTRL = 6'd1;
  localparam logic [5:0] REG_LIST_LEN = 6'd2;
  localparam logic [5:0] REG_ELEMENTS = 6'd4;
  localparam logic [5:0] REG_MATCHES = 6'd5;
  localparam logic [5:0] REG_QUERIES = 6'd6;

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
  logic [63:0] open_elements [$];
  logic [63:0] expected_scores [$];

  // stimulus
  logic [64:0]  query_source [$];
  logic [128:0] load_source [$];
  int           score_ready_percent = 0;

  // port monitor
  longint cycle = 0;
  bit     query_taken = 1'b0;
  bit     load_taken = 1'b0;
  longint accepted_elements = 0;
  longint matched_elements = 0;
  longint sent_scores = 0;

  // score of a query from its elements, and its match count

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

  function automatic logic [47:0] query_result(input logic [63:0] elements [$]);
    logic [31:0] partials [8];
    logic [31:0] score;
    logic [15:0] match_count;
    logic [15:0] entry_value;
    bit          hit;

    for (int k = 0; k < 8; k++) begin
      partials[k] = 32'd0;
    end
    match_count = 16'd0;
    for (int element = 0; element < elements.size(); element++) begin
      find_entry(elements[element][31:0], hit, entry_value);
      if (hit) begin
        partials[element % lanes] = fp32_sum(partials[element % lanes], bf16_product(elements[element][47:32],
                                                                                      entry_value));
        match_count++;
      end
    end
    score = partials[0];
    for (int k = 1; k < lanes; k++) begin
      score = fp32_sum(score, partials[k]);
    end
    return {match_count, score};
  endfunction

  function automatic void accept_element(input logic [63:0] data, input logic last);
    logic [47:0] result;
    open_elements.push_back(data);
    if (last) begin
      result = query_result(open_elements);
      expected_scores.push_back({result[47:32], data[63:48], result[31:0]});
      matched_elements += longint'(result[47:32]);
      open_elements.delete();
    end
  endfunction

  // a score with no query outstanding is compared with an unknown value, so it fails as a wrong score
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
      if (qry_tvalid === 1'b1 && qry_tready === 1'b1) begin
        accept_element(qry_tdata, qry_tlast);
        accepted_elements++;
        query_taken = 1'b1;
      end
      if (ld_tvalid === 1'b1 && ld_tready === 1'b1) begin
        load_taken = 1'b1;
      end
      if (sc_tvalid === 1'b1 && sc_tready === 1'b1) begin
        accept_score(sc_tdata);
      end
    end
  end

  // stream drivers, which change inputs at the falling edge

  always @(negedge clk) begin
    if (qry_tvalid && !query_taken) begin
      qry_tvalid <= 1'b1;
    end else if (query_source.size() > 0) begin
      {qry_tlast, qry_tdata} <= query_source.pop_front();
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

  // reset, lane count, enable and a full list of even indices

  task automatic start_engine();
    logic [31:0] id;
    logic [31:0] key;

    #(16.0 + $urandom_range(8));
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_access(1'b0, REG_ID, 32'd0, id);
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
    waited = 0;
    while (expected_scores.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > DRAIN_TIMEOUT) begin
        fail($sformatf("%s: %0d scores missing", where, expected_scores.size()));
        finish_bench();
      end
    end
  endtask

  // One fill: 3L + 2 queries of 1 to L matching elements, back to back with sc_tready low. Their scores take
  // the 3L + 1 entries of the score FIFO and the output register, so every entry is written while the ones
  // before it hold unread scores. The scores of a fill are distinct and nonzero, so a write to an entry
  // outside its turn, of the score before it or of any other, changes what is read out.

  task automatic run_fill(input int fill, input int depth);
    logic [63:0] elements [$];
    logic [31:0] scores [$];
    logic [47:0] result;
    logic [15:0] tag;
    int          length;
    bit          repeated;

    tag = 16'($urandom);
    for (int query = 0; query < depth + 1; query++) begin
      length = $urandom_range(lanes, 1);
      do begin
        elements.delete();
        for (int element = 0; element < length; element++) begin
          elements.push_back({tag, 1'($urandom), 8'($urandom_range(134, 120)), 7'($urandom),
                              list_index[$urandom_range(active_len - 1)]});
        end
        result = query_result(elements);
        repeated = result[30:23] == 8'd0 || result[30:23] == 8'hFF;
        foreach (scores[k]) begin
          if (scores[k] == result[31:0]) begin
            repeated = 1'b1;
          end
        end
      end while (repeated);
      scores.push_back(result[31:0]);
      foreach (elements[element]) begin
        query_source.push_back({element == length - 1, elements[element]});
      end
      tag++;
    end

    wait_sent($sformatf("fill %0d", fill));
    wait_cycles(FILL_CYCLES);
    if (sc_tvalid !== 1'b1 || expected_scores.size() != depth + 1) begin
      fail($sformatf("fill %0d: %0d scores due and sc_tvalid %b after the fill", fill, expected_scores.size(),
                     sc_tvalid));
    end

    // drain at full rate or with sc_tready random
    score_ready_percent = fill % 2 == 0 ? 100 : 50;
    wait_drained($sformatf("fill %0d", fill));
    score_ready_percent = 0;
    wait_cycles(20);
  endtask

  // The FIFO's write pointer advances by one entry for each score and wraps after entry 3L, so fills of
  // 3L + 2 scores from reset start it at entries 0, 1, 2 and so on, and 3L + 1 fills start it at each entry.

  task automatic run_test();
    int depth;

    start_engine();
    wait_cycles(4);

    depth = 3 * lanes + 1;
    for (int fill = 0; fill < depth; fill++) begin
      run_fill(fill, depth);
    end
    $display("fill: %0d fills of %0d queries, %0d scores of %0d elements checked, score FIFO of %0d entries", depth,
             depth + 1, sent_scores, accepted_elements, depth);

    expect_register(REG_ELEMENTS, 32'(accepted_elements), "ELEMENTS");
    expect_register(REG_MATCHES, 32'(matched_elements), "MATCHES");
    expect_register(REG_QUERIES, 32'(sent_scores), "QUERIES");
  endtask

  // run

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    $display("test fill seed %0d clk %0.3f ns", seed, period_ns);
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
        #(WATCHDOG_CYCLES * period_ns);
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
