`timescale 1ns/1ps

module xreset_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real CONFIG_PERIOD = 4.0;
  localparam real RESET_LENGTH = 16.0;
  localparam int CORE_CYCLES = 64;
  localparam int CONFIG_CYCLES = 16;
  localparam int ACK_TIMEOUT = 64;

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
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .qry_tvalid(qry_tvalid),
    .qry_tready(qry_tready),
    .qry_tdata(qry_tdata),
    .qry_tlast(qry_tlast),
    .sc_tvalid(sc_tvalid),
    .sc_tready(sc_tready),
    .sc_tdata(sc_tdata),
    .ld_tvalid(ld_tvalid),
    .ld_tready(ld_tready),
    .ld_tdata(ld_tdata),
    .ld_tlast(ld_tlast),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, the configuration clock off the core clock's edges
  always #(CORE_PERIOD / 2) clk = !clk;

  initial begin
    #0.37;
    forever #(CONFIG_PERIOD / 2) cfg_clk = !cfg_clk;
  end

  // control outputs, sampled away from the edges
  int errors = 0;
  int core_samples = 0;
  int config_samples = 0;

  always @(negedge clk) begin
    if ($time > 0) begin
      core_samples++;
      if ($isunknown({qry_tready, ld_tready, sc_tvalid})) begin
        errors++;
        $error("%t: core control output unknown: qry_tready %b ld_tready %b sc_tvalid %b",
               $time, qry_tready, ld_tready, sc_tvalid);
      end
    end
  end

  always @(negedge cfg_clk) begin
    config_samples++;
    if ($isunknown(cfg_ack)) begin
      errors++;
      $error("%t: cfg_ack unknown", $time);
    end
  end

  // The outputs must also sit at their idle level, since nothing was requested and ENABLE is clear.
  task automatic expect_idle(input string when);
    if (qry_tready !== 1'b0 || ld_tready !== 1'b0 || sc_tvalid !== 1'b0 || cfg_ack !== 1'b0) begin
      errors++;
      $error("%t: %s: outputs not idle: qry_tready %b ld_tready %b sc_tvalid %b cfg_ack %b",
             $time, when, qry_tready, ld_tready, sc_tvalid, cfg_ack);
    end
  endtask

  // one register write over the four-phase handshake
  task automatic write_register(input logic [5:0] address, input logic [31:0] data);
    int waited;
    @(posedge cfg_clk);
    cfg_write <= 1'b1;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (cfg_ack !== 1'b1) begin
      errors++;
      $error("%t: no acknowledge for the write of register %0d", $time, address);
    end
    cfg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (cfg_ack !== 1'b0) begin
      errors++;
      $error("%t: acknowledge stayed high after the request fell", $time);
    end
  endtask

  // both resets at their minimum length, both clocks running, from the unknown start
  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // the synchronizers release at the third edge
    repeat (3) @(posedge cfg_clk);
    repeat (CONFIG_CYCLES) @(posedge cfg_clk);
    repeat (CORE_CYCLES) @(posedge clk);
    #(CORE_PERIOD / 4);
    expect_idle("after reset");

    // a register write sets ENABLE, and the query port opens
    write_register(6'd1, 32'd1);
    repeat (CORE_CYCLES) @(posedge clk);
    #(CORE_PERIOD / 4);
    if (qry_tready !== 1'b1 || ld_tready !== 1'b0 || sc_tvalid !== 1'b0) begin
      errors++;
      $error("%t: after ENABLE: qry_tready %b ld_tready %b sc_tvalid %b", $time, qry_tready, ld_tready,
             sc_tvalid);
    end

    $display("xreset: %0d core and %0d configuration samples, %0d errors, sc_tdata %s, cfg_rdata %s",
             core_samples, config_samples, errors, $isunknown(sc_tdata) ? "unknown" : "known",
             $isunknown(cfg_rdata) ? "unknown" : "known");
    if (errors == 0) begin
      $display("XRESET PASS");
    end else begin
      $error("XRESET FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #5000;
    $error("XRESET FAIL: watchdog");
    $finish;
  end

endmodule
