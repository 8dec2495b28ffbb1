module sdp_lane #(
  parameter int QUERY_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        elem_valid,
  input  logic [31:0] elem_index,
  input  logic [15:0] elem_value,
  output logic        elem_ready,
  input  logic        qend_valid,
  input  logic [7:0]  qend_count,
  output logic        part_valid,
  output logic [31:0] part_sum,
  output logic [15:0] part_matches,
  input  logic        part_pop,
  input  logic        load_write,
  input  logic [7:0]  load_addr,
  input  logic [63:0] load_index_word,
  input  logic [31:0] load_value_word,
  input  logic [63:0] word0_index,
  input  logic [9:0]  active_len,
  output logic        idle,
  output logic        match_pulse
);

  // Two entries let both searches restart in adjacent cycles and still cover
  // the round trip of elem_ready through the dispatcher before the next restart.
  localparam int ELEMENT_DEPTH = 2;
  localparam int QUERY_POINTER = $clog2(QUERY_DEPTH);

  // the query and partial FIFOs wrap at QUERY_DEPTH, which need not be a power of two
  function automatic logic [QUERY_POINTER-1:0] advance(input logic [QUERY_POINTER-1:0] pointer);
    return pointer == QUERY_POINTER'(QUERY_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  // Pointer codes past the last entry are never reached. The reads are clamped all the same, so that
  // every code selects an entry and no read returns an unknown value.
  function automatic logic [QUERY_POINTER-1:0] entry_of(input logic [QUERY_POINTER-1:0] pointer);
    return {1'b0, pointer} < (QUERY_POINTER+1)'(QUERY_DEPTH) ? pointer : QUERY_POINTER'(QUERY_DEPTH - 1);
  endfunction

  // list load registers
  logic        load_active;
  logic [7:0]  load_address;
  logic [63:0] load_index;
  logic [31:0] load_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_active <= 1'b0;
    end else begin
      load_active <= load_write;
    end
  end

  // The load bus changes only while a list is loaded, so its registers take the clock in load writes alone.
  logic load_clk;

  sdp_clock_gate u_load_gate (
    .clk(clk),
    .enable(rst || load_write),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_address <= load_addr;
    load_index <= load_index_word;
    load_value <= load_value_word;
  end

  // element FIFO
  logic [47:0] element_entry [ELEMENT_DEPTH];
  logic        element_write_pointer;
  logic        element_read_pointer;
  logic [1:0]  element_count;
  logic [1:0]  element_count_next;
  logic        element_take;
  logic        element_nonempty;

  assign element_nonempty = element_count != 2'd0;
  assign element_count_next = element_count + {1'b0, elem_valid} - {1'b0, element_take};

  always_ff @(posedge clk) begin
    if (rst) begin
      element_write_pointer <= 1'b0;
      element_read_pointer <= 1'b0;
      element_count <= 2'd0;
      elem_ready <= 1'b0;
    end else begin
      if (elem_valid) begin
        element_write_pointer <= !element_write_pointer;
      end
      if (element_take) begin
        element_read_pointer <= !element_read_pointer;
      end
      element_count <= element_count_next;
      elem_ready <= element_count_next < 2'(ELEMENT_DEPTH);
    end
  end

  // one clock gate an entry, enabled by the entry's write
  for (genvar i = 0; i < ELEMENT_DEPTH; i++) begin : g_element
    logic entry_clk;

    sdp_clock_gate u_entry_gate (
      .clk(clk),
      .enable(rst || (elem_valid && element_write_pointer == 1'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [47:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {elem_value, elem_index};
    end

    assign element_entry[i] = entry;
  end

  // search
  logic        search_read;
  logic [7:0]  search_addr;
  logic [63:0] index_data;
  logic        search_busy;
  logic        decide_valid;
  logic        decide_match;
  logic [8:0]  decide_position;
  logic [15:0] decide_value;

  sdp_search u_search (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .element_valid(element_nonempty),
    .element_index(element_entry[element_read_pointer][31:0]),
    .element_value(element_entry[element_read_pointer][47:32]),
    .element_take(element_take),
    .word0_index(word0_index),
    .active_len(active_len),
    .sram_read(search_read),
    .sram_addr(search_addr),
    .sram_data(index_data),
    .busy(search_busy),
    .decide_valid(decide_valid),
    .decide_match(decide_match),
    .decide_position(decide_position),
    .decide_value(decide_value)
  );

  assign match_pulse = decide_match;

  // Loads come only while the lane is idle, so load_active is static during a
  // search and its mux stays off the probe loop.
  sdp_sram_index u_index (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ce_in(load_active || search_read),
    .we_in(load_active),
    .addr_in(load_active ? load_address : search_addr),
    .wd_in(load_index),
    .rd_out(index_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= !(elem_valid || element_nonempty || search_busy);
    end
  end

  // value read
  logic [31:0] value_data;
  logic        read_valid;
  logic        read_match;
  logic        read_half;
  logic [15:0] read_element;

  sdp_sram_value u_value (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ce_in(load_active || decide_match),
    .we_in(load_active),
    .addr_in(load_active ? load_address : decide_position[8:1]),
    .wd_in(load_value),
    .rd_out(value_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_match <= 1'b0;
    end else begin
      read_valid <= decide_valid;
      read_match <= decide_match;
    end
  end

  // the query element and the half of the value word are taken only for a match, the multiplier's sole use
  logic read_clk;

  sdp_clock_gate u_read_gate (
    .clk(clk),
    .enable(rst || decide_match),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_half <= decide_position[0];
    read_element <= decide_value;
  end

  // operands
  logic        operand_valid;
  logic        operand_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_match <= 1'b0;
    end else begin
      operand_valid <= read_valid;
      operand_match <= read_match;
    end
  end

  // multiplier: operand, product and packing stages
  logic [31:0] product;
  logic [1:0]  product_valid;
  logic [1:0]  product_match;

  // Each multiplier stage takes the clock only when it holds a match's operands, product or result; a miss's
  // product FIFO entry carries no product that the adder reads.
  sdp_bf16_mul u_multiplier (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .operand_load(read_match),
    .stage_load(operand_match),
    .product_load(product_match[0]),
    .a(read_element),
    .b(read_half ? value_data[31:16] : value_data[15:0]),
    .product(product)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 2'd0;
      product_match <= 2'd0;
    end else begin
      product_valid <= {product_valid[0], operand_valid};
      product_match <= {product_match[0], operand_match};
    end
  end

  // Every element passes the product FIFO, a miss without a product, so that
  // elements finish in the order the lane took them.
  logic [33:0] product_entry [4];
  logic [1:0]  product_write_pointer;
  logic [1:0]  product_read_pointer;
  logic [2:0]  product_count;
  logic        product_nonempty;
  logic        product_head_match;
  logic        product_head_zero;
  logic [31:0] product_head;
  logic        product_pop;

  assign product_nonempty = product_count != 3'd0;
  assign product_head_zero = product_entry[product_read_pointer][33];
  assign product_head_match = product_entry[product_read_pointer][32];
  assign product_head = product_entry[product_read_pointer][31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      product_write_pointer <= 2'd0;
      product_read_pointer <= 2'd0;
      product_count <= 3'd0;
    end else begin
      if (product_valid[1]) begin
        product_write_pointer <= product_write_pointer + 2'd1;
      end
      if (product_pop) begin
        product_read_pointer <= product_read_pointer + 2'd1;
      end
      product_count <= product_count + {2'd0, product_valid[1]} - {2'd0, product_pop};
    end
  end

  // one clock gate an entry, enabled by the entry's write
  for (genvar i = 0; i < 4; i++) begin : g_product
    logic entry_clk;

    sdp_clock_gate u_entry_gate (
      .clk(clk),
      .enable(rst || (product_valid[1] && product_write_pointer == 2'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [33:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {product[30:23] == 8'd0, product_match[1], product};
    end

    assign product_entry[i] = entry;
  end

  // query FIFO
  logic [7:0]               query_entry [QUERY_DEPTH];
  logic [QUERY_POINTER-1:0] query_write_pointer;
  logic [QUERY_POINTER-1:0] query_read_pointer;
  logic [QUERY_POINTER:0]   query_count;
  logic                     query_nonempty;
  logic [7:0]               query_head;
  logic                     closing;

  assign query_nonempty = query_count != '0;
  assign query_head = query_entry[entry_of(query_read_pointer)];

  always_ff @(posedge clk) begin
    if (rst) begin
      query_write_pointer <= '0;
      query_read_pointer <= '0;
      query_count <= '0;
    end else begin
      if (qend_valid) begin
        query_write_pointer <= advance(query_write_pointer);
      end
      if (closing) begin
        query_read_pointer <= advance(query_read_pointer);
      end
      query_count <= query_count + (QUERY_POINTER+1)'(qend_valid) - (QUERY_POINTER+1)'(closing);
    end
  end

  // one clock gate an entry, enabled by the entry's write
  for (genvar i = 0; i < QUERY_DEPTH; i++) begin : g_query
    logic entry_clk;

    sdp_clock_gate u_entry_gate (
      .clk(clk),
      .enable(rst || (qend_valid && query_write_pointer == QUERY_POINTER'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [7:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= qend_count;
    end

    assign query_entry[i] = entry;
  end

  // accumulator
  logic [2:0]  adding;
  logic [7:0]  finished;
  logic [31:0] partial;
  logic [31:0] addend;
  logic        addend_zero;
  logic [15:0] match_count;
  logic [31:0] sum;
  logic        add_issue;
  logic        skip;

  assign closing = query_nonempty && query_head == finished && adding == 3'd0;
  assign product_pop = product_nonempty && adding == 3'd0 && !closing;
  assign add_issue = product_pop && product_head_match;
  assign skip = product_pop && !product_head_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      adding <= 3'd0;
    end else begin
      adding <= {adding[1:0], add_issue};
    end
  end

  logic adder_clk;
  logic accumulator_clk;

  sdp_clock_gate u_adder_gate (
    .clk(clk),
    .enable(rst || add_issue || adding[0] || adding[1]),
    .test_enable(scan_en),
    .gated_clk(adder_clk)
  );

  sdp_fp32_add u_adder (
    .clk(adder_clk),
    .a(addend),
    .b(product_head),
    .a_zero(addend_zero),
    .b_zero(product_head_zero),
    .sum(sum)
  );

  sdp_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(rst || closing || add_issue || skip || adding[2]),
    .test_enable(scan_en),
    .gated_clk(accumulator_clk)
  );

  // The adder reads its own copy of the partial, with its zero flag, so that the partial FIFO's entries do not
  // load the adder's input.
  always_ff @(posedge accumulator_clk) begin
    if (rst) begin
      partial <= 32'd0;
      addend <= 32'd0;
      addend_zero <= 1'b1;
      match_count <= 16'd0;
      finished <= 8'd0;
    end else if (closing) begin
      partial <= 32'd0;
      addend <= 32'd0;
      addend_zero <= 1'b1;
      match_count <= 16'd0;
    end else begin
      if (adding[2]) begin
        partial <= sum;
        addend <= sum;
        addend_zero <= sum[30:23] == 8'd0;
      end
      if (add_issue) begin
        match_count <= match_count + 16'd1;
      end
      if (skip || adding[2]) begin
        finished <= finished + 8'd1;
      end
    end
  end

  // partial FIFO, one clock gate an entry
  logic [47:0]              partial_entry [QUERY_DEPTH];
  logic [QUERY_POINTER-1:0] partial_write_pointer;
  logic [QUERY_POINTER-1:0] partial_read_pointer;
  logic [QUERY_POINTER:0]   partial_count;
  logic                     partial_pop;

  assign partial_pop = part_pop && part_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_write_pointer <= '0;
      partial_read_pointer <= '0;
      partial_count <= '0;
      part_valid <= 1'b0;
    end else begin
      if (closing) begin
        partial_write_pointer <= advance(partial_write_pointer);
      end
      if (partial_pop) begin
        partial_read_pointer <= advance(partial_read_pointer);
      end
      partial_count <= partial_count + (QUERY_POINTER+1)'(closing) - (QUERY_POINTER+1)'(partial_pop);
      part_valid <= partial_count + (QUERY_POINTER+1)'(closing) - (QUERY_POINTER+1)'(partial_pop) != '0;
    end
  end

  for (genvar i = 0; i < QUERY_DEPTH; i++) begin : g_partial
    logic entry_clk;

    sdp_clock_gate u_entry_gate (
      .clk(clk),
      .enable(rst || (closing && partial_write_pointer == QUERY_POINTER'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [47:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {match_count, partial};
    end

    assign partial_entry[i] = entry;
  end

  assign part_sum = partial_entry[entry_of(partial_read_pointer)][31:0];
  assign part_matches = partial_entry[entry_of(partial_read_pointer)][47:32];

endmodule
