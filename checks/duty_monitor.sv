// Bound into sdp_top from outside the RTL (bind sdp_top sdp_duty_monitor ...), so the names below are resolved
// upwards from sdp_top. A name that the RTL lacks stops elaboration with an error that names it.
module sdp_duty_monitor #(
  parameter int LANES = 4,
  parameter int QUERY_DEPTH = 22
) (
  input logic clk,
  input logic rst
);

  localparam int ELEMENT_DEPTH = 2;
  localparam int PRODUCT_DEPTH = 4;
  localparam int SCORE_DEPTH = 3 * LANES + 1;
  localparam int DISPATCH_DEPTH = 2;

  // lane groups
  localparam int QUERY_WRITE = 0;
  localparam int PRODUCT_WRITE = 1;
  localparam int ELEMENT_WRITE = 2;
  localparam int MULTIPLIER_OPERAND = 3;
  localparam int MULTIPLIER_PRODUCT = 4;
  localparam int MULTIPLIER_RESULT = 5;
  localparam int READ_REGISTERS = 6;
  localparam int LOAD_REGISTERS = 7;
  localparam int INDEX_SRAM = 8;
  localparam int VALUE_SRAM = 9;
  localparam int PARTIAL_WRITE = 10;
  localparam int ADDER = 11;
  localparam int ACCUMULATOR = 12;
  localparam int LANE_GROUPS = 13;

  // block groups
  localparam int META_WRITE = 0;
  localparam int SCORE_WRITE = 1;
  localparam int OUTPUT_LOAD = 2;
  localparam int DESCRIPTOR_WRITE = 3;
  localparam int REDUCE_START = 4;
  localparam int CHAIN_VALID = 5;
  localparam int DISPATCH_ENTRY = 6;
  localparam int DISPATCH_ACCEPT = 7;
  localparam int DISPATCH_POP = 8;
  localparam int DISPATCH_DESCRIPTOR = 9;
  localparam int BLOCK_GROUPS = 10;

  localparam string LANE_NAMES [LANE_GROUPS] = '{
    "query_fifo_write", "product_fifo_write", "element_fifo_write", "multiplier_operand", "multiplier_product",
    "multiplier_result", "read_registers", "load_registers", "index_sram_enable", "value_sram_enable",
    "partial_fifo_write", "adder", "accumulator"};

  localparam string BLOCK_NAMES [BLOCK_GROUPS] = '{
    "score_out.meta_write", "score_out.score_write", "score_out.output_load", "reduce.descriptor_write",
    "reduce.start", "reduce.chain_valid", "dispatch.entry_load", "dispatch.accept", "dispatch.pop",
    "dispatch.descriptor_load"};

  // enables of this cycle
  logic [LANE_GROUPS-1:0]  lane_enable [LANES];
  logic [BLOCK_GROUPS-1:0] block_enable;
  int                      query_pointer [LANES];
  int                      product_pointer [LANES];
  int                      element_pointer [LANES];
  int                      partial_pointer [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_lane_enable
    always_comb begin
      lane_enable[i][QUERY_WRITE] = g_lane[i].u_lane.qend_valid;
      lane_enable[i][PRODUCT_WRITE] = g_lane[i].u_lane.product_valid[1];
      lane_enable[i][ELEMENT_WRITE] = g_lane[i].u_lane.elem_valid;
      lane_enable[i][MULTIPLIER_OPERAND] = g_lane[i].u_lane.read_match;
      lane_enable[i][MULTIPLIER_PRODUCT] = g_lane[i].u_lane.operand_match;
      lane_enable[i][MULTIPLIER_RESULT] = g_lane[i].u_lane.product_match[0];
      lane_enable[i][READ_REGISTERS] = g_lane[i].u_lane.decide_match;
      lane_enable[i][LOAD_REGISTERS] = g_lane[i].u_lane.load_write;
      lane_enable[i][INDEX_SRAM] = g_lane[i].u_lane.u_index.ce_in;
      lane_enable[i][VALUE_SRAM] = g_lane[i].u_lane.u_value.ce_in;
      lane_enable[i][PARTIAL_WRITE] = g_lane[i].u_lane.closing;
      lane_enable[i][ADDER] = g_lane[i].u_lane.add_issue || g_lane[i].u_lane.adding[0] || g_lane[i].u_lane.adding[1];
      lane_enable[i][ACCUMULATOR] = g_lane[i].u_lane.closing || g_lane[i].u_lane.add_issue || g_lane[i].u_lane.skip
                                    || g_lane[i].u_lane.adding[2];
      query_pointer[i] = int'(g_lane[i].u_lane.query_write_pointer);
      product_pointer[i] = int'(g_lane[i].u_lane.product_write_pointer);
      element_pointer[i] = int'(g_lane[i].u_lane.element_write_pointer);
      partial_pointer[i] = int'(g_lane[i].u_lane.partial_write_pointer);
    end
  end

  always_comb begin
    block_enable[META_WRITE] = u_score_out.meta_valid;
    block_enable[SCORE_WRITE] = u_score_out.score_valid;
    block_enable[OUTPUT_LOAD] = u_score_out.load_out;
    block_enable[DESCRIPTOR_WRITE] = u_reduce.desc_valid;
    block_enable[REDUCE_START] = u_reduce.start;
    block_enable[CHAIN_VALID] = u_reduce.chain_valid != '0;
    block_enable[DISPATCH_ENTRY] = u_dispatch.count != 2'd2;
    block_enable[DISPATCH_ACCEPT] = u_dispatch.accept;
    block_enable[DISPATCH_POP] = u_dispatch.pop;
    block_enable[DISPATCH_DESCRIPTOR] = u_dispatch.qend_valid;
  end

  // FIFOs whose writes are counted by entry, a lane's entries after the lane before
  localparam int QUERY_FIFO = 0;
  localparam int PRODUCT_FIFO = 1;
  localparam int ELEMENT_FIFO = 2;
  localparam int PARTIAL_FIFO = 3;
  localparam int META_FIFO = 4;
  localparam int SCORE_FIFO = 5;
  localparam int DESCRIPTOR_FIFO = 6;
  localparam int DISPATCH_FIFO = 7;
  localparam int FIFOS = 8;
  localparam int MOST_ENTRIES = LANES * QUERY_DEPTH;

  localparam string FIFO_NAMES [FIFOS] = '{
    "lanes.query_fifo", "lanes.product_fifo", "lanes.element_fifo", "lanes.partial_fifo", "score_out.meta",
    "score_out.score", "reduce.descriptor", "dispatch.entry"};

  localparam int FIFO_DEPTHS [FIFOS] = '{
    QUERY_DEPTH, PRODUCT_DEPTH, ELEMENT_DEPTH, QUERY_DEPTH, SCORE_DEPTH, SCORE_DEPTH, QUERY_DEPTH, DISPATCH_DEPTH};

  localparam int FIFO_COPIES [FIFOS] = '{LANES, LANES, LANES, LANES, 1, 1, 1, 1};

  // counts after reset
  longint cycles = 0;
  longint lane_high [LANES][LANE_GROUPS];
  longint block_high [BLOCK_GROUPS];
  longint entry_writes [FIFOS][MOST_ENTRIES];
  int     outside = 0;

  initial begin
    foreach (lane_high[i, g]) lane_high[i][g] = 0;
    foreach (block_high[g]) block_high[g] = 0;
    foreach (entry_writes[f, e]) entry_writes[f][e] = 0;
  end

  // a write at a pointer past the last entry fails the run at the end
  function automatic void count_write(input int fifo, input int copy, input int pointer);
    if (pointer < FIFO_DEPTHS[fifo]) begin
      entry_writes[fifo][copy * FIFO_DEPTHS[fifo] + pointer]++;
    end else begin
      outside++;
    end
  endfunction

  always @(posedge clk) begin
    if (rst === 1'b0) begin
      cycles++;
      for (int i = 0; i < LANES; i++) begin
        for (int g = 0; g < LANE_GROUPS; g++) begin
          lane_high[i][g] += longint'(lane_enable[i][g]);
        end
        if (lane_enable[i][QUERY_WRITE]) count_write(QUERY_FIFO, i, query_pointer[i]);
        if (lane_enable[i][PRODUCT_WRITE]) count_write(PRODUCT_FIFO, i, product_pointer[i]);
        if (lane_enable[i][ELEMENT_WRITE]) count_write(ELEMENT_FIFO, i, element_pointer[i]);
        if (lane_enable[i][PARTIAL_WRITE]) count_write(PARTIAL_FIFO, i, partial_pointer[i]);
      end
      for (int g = 0; g < BLOCK_GROUPS; g++) begin
        block_high[g] += longint'(block_enable[g]);
      end
      if (block_enable[META_WRITE]) count_write(META_FIFO, 0, int'(u_score_out.meta_pointer));
      if (block_enable[SCORE_WRITE]) count_write(SCORE_FIFO, 0, int'(u_score_out.score_pointer));
      if (block_enable[DESCRIPTOR_WRITE]) count_write(DESCRIPTOR_FIFO, 0, int'(u_reduce.write_pointer));
      if (block_enable[DISPATCH_ENTRY]) count_write(DISPATCH_FIFO, 0, int'(u_dispatch.write_pointer));
    end
  end

  // report
  function automatic void duty(input string name, input longint high, input longint total);
    $display("DUTY %s %0d %0d %0.2f", name, high, total, total == 0 ? 0.0 : 100.0 * high / total);
  endfunction

  final begin
    longint sum;

    $display("MONITOR lanes %0d cycles %0d", LANES, cycles);
    for (int g = 0; g < LANE_GROUPS; g++) begin
      sum = 0;
      for (int i = 0; i < LANES; i++) begin
        sum += lane_high[i][g];
      end
      duty($sformatf("lanes.%s", LANE_NAMES[g]), sum, cycles * LANES);
    end
    for (int g = 0; g < BLOCK_GROUPS; g++) begin
      duty(BLOCK_NAMES[g], block_high[g], cycles);
    end
    for (int i = 0; i < LANES; i++) begin
      for (int g = 0; g < LANE_GROUPS; g++) begin
        duty($sformatf("lane%0d.%s", i, LANE_NAMES[g]), lane_high[i][g], cycles);
      end
    end

    // an entry is written once in (cycles x entries / writes) cycles on average
    for (int f = 0; f < FIFOS; f++) begin
      int entries;
      longint least;
      longint most;

      entries = FIFO_DEPTHS[f] * FIFO_COPIES[f];
      sum = 0;
      least = entry_writes[f][0];
      most = 0;
      for (int e = 0; e < entries; e++) begin
        sum += entry_writes[f][e];
        least = entry_writes[f][e] < least ? entry_writes[f][e] : least;
        most = entry_writes[f][e] > most ? entry_writes[f][e] : most;
      end
      $display("ENTRY %s %0d entries %0d writes %0d cycles, one entry written once in %0.1f cycles, %0d to %0d writes an entry",
               FIFO_NAMES[f], entries, sum, cycles, sum == 0 ? 0.0 : real'(cycles) * entries / sum, least, most);
    end

    if (cycles == 0) begin
      $error("DUTY FAIL: no cycle of clk counted after reset");
    end else if (outside != 0) begin
      $error("DUTY FAIL: %0d writes at a pointer past a FIFO's last entry", outside);
    end else begin
      $display("DUTY DONE");
    end
  end

endmodule

bind sdp_top sdp_duty_monitor #(
  .LANES(LANES),
  .QUERY_DEPTH(QUERY_DEPTH)
) u_duty_monitor (
  .clk(clk),
  .rst(rst)
);
