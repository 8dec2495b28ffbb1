`timescale 1ns/1ps

module scan_shift_tb;

  localparam int PORTS = 16;
  localparam real SHIFT_PERIOD = 10.0;
  localparam real CONFIG_OFFSET = 2.5;
  localparam real SAMPLE_AT = 9.0;
  localparam int COMPARED = 128;
  localparam int MAX_CYCLES = 8192;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;
  logic         qry_tready;
  logic         sc_tvalid;
  logic [63:0]  sc_tdata;
  logic         ld_tready;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  // shift mode: scan enabled, resets bypassed and released, functional inputs idle
  sdp_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
    .qry_tvalid(1'b0),
    .qry_tready(qry_tready),
    .qry_tdata(64'd0),
    .qry_tlast(1'b0),
    .sc_tvalid(sc_tvalid),
    .sc_tready(1'b0),
    .sc_tdata(sc_tdata),
    .ld_tvalid(1'b0),
    .ld_tready(ld_tready),
    .ld_tdata(128'd0),
    .ld_tlast(1'b0),
    .cfg_req(1'b0),
    .cfg_ack(cfg_ack),
    .cfg_write(1'b0),
    .cfg_addr(6'd0),
    .cfg_wdata(32'd0),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks shift at the same period, the configuration clock a quarter period behind. The ports are
  // driven and sampled after both rising edges, and scan_in is unknown until the first bit.
  always #(SHIFT_PERIOD / 2) clk = !clk;

  initial begin
    #(CONFIG_OFFSET);
    forever #(SHIFT_PERIOD / 2) cfg_clk = !cfg_clk;
  end

  int chains;
  int length [PORTS];
  bit invert [PORTS];
  bit pattern [PORTS][MAX_CYCLES];
  int first_known [PORTS];
  int matched [PORTS];
  int errors = 0;

  initial begin
    int cycles;
    int longest;
    if (!$value$plusargs("chains=%d", chains) || chains != PORTS) begin
      $error("SCAN FAIL: %0d chains given for %0d scan ports", chains, PORTS);
      $finish;
    end
    longest = 0;
    for (int i = 0; i < PORTS; i++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", i), length[i])
          || !$value$plusargs($sformatf("chain_invert_%0d=%%d", i), invert[i])) begin
        $error("SCAN FAIL: no length for chain %0d", i);
        $finish;
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
      first_known[i] = -1;
      matched[i] = 0;
    end
    cycles = longest + COMPARED;
    if (cycles > MAX_CYCLES) begin
      $error("SCAN FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
    for (int i = 0; i < PORTS; i++) begin
      for (int k = 0; k < cycles; k++) begin
        pattern[i][k] = $urandom_range(1, 0);
      end
    end

    // shift: drive bit k after the edges of cycle k, and read what left the chain before driving
    #(SAMPLE_AT);
    for (int k = 0; k < cycles; k++) begin
      for (int i = 0; i < PORTS; i++) begin
        if (first_known[i] < 0 && !$isunknown(scan_out[i])) begin
          first_known[i] = k;
        end
        if (k >= length[i]) begin
          if (scan_out[i] === (pattern[i][k - length[i]] ^ invert[i])) begin
            matched[i]++;
          end else if (errors < 40) begin
            errors++;
            $error("chain %0d, cycle %0d: scan_out %b, expected %b", i, k, scan_out[i],
                   pattern[i][k - length[i]] ^ invert[i]);
          end else begin
            errors++;
          end
        end
        scan_in[i] = pattern[i][k];
      end
      #(SHIFT_PERIOD);
    end

    for (int i = 0; i < PORTS; i++) begin
      $display("chain %2d: %4d flops, %s, first known output after %0d cycles, %0d of %0d bits arrived",
               i, length[i], invert[i] ? "inverting" : "non-inverting", first_known[i], matched[i],
               cycles - length[i]);
      if (first_known[i] != length[i]) begin
        errors++;
        $error("chain %0d: output known after %0d cycles, not after its %0d flops", i, first_known[i],
               length[i]);
      end
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
