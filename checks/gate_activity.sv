// per-gate counts, filled by one counter inside every sdp_clock_gate
package gate_activity_store;
  string  path [$];
  longint edges [$];
  longint high [$];
  longint unknown [$];
  logic   core_reset = 1'bx;

  function automatic int add(input string name);
    path.push_back(name);
    edges.push_back(0);
    high.push_back(0);
    unknown.push_back(0);
    return path.size() - 1;
  endfunction
endpackage

module gate_activity_counter (
  input logic clk,
  input logic enable
);
  int number;

  initial begin
    number = gate_activity_store::add($sformatf("%m"));
  end

  // The synchronized reset is ORed into every enable, so only cycles after it count.
  always @(posedge clk) begin
    if (gate_activity_store::core_reset === 1'b0) begin
      gate_activity_store::edges[number]++;
      if (enable === 1'b1) begin
        gate_activity_store::high[number]++;
      end else if (enable !== 1'b0) begin
        gate_activity_store::unknown[number]++;
      end
    end
  end
endmodule

module gate_activity (
  input logic clk,
  input logic rst
);
  localparam string COUNTER = "u_gate_activity_counter";
  localparam string INSTANCE = "u_gate_activity";

  string here;

  initial begin
    here = $sformatf("%m");
  end

  // Largest duty in % of one gate of each class on the workload at 0.909 ns. Each bound is the measured largest
  // duty plus 5% of it and one percentage point, rounded up to a tenth, and stays below 100 so that an enable
  // held high fails it.
  real bound [string];

  initial begin
    bound["g_lane[*].u_lane.g_element[*].u_entry_gate"] = 6.7;
    bound["g_lane[*].u_lane.g_partial[*].u_entry_gate"] = 3.1;
    bound["g_lane[*].u_lane.g_product[*].u_entry_gate"] = 3.9;
    bound["g_lane[*].u_lane.g_query[*].u_entry_gate"] = 3.1;
    bound["g_lane[*].u_lane.u_accumulator_gate"] = 63.5;
    bound["g_lane[*].u_lane.u_adder_gate"] = 18.3;
    bound["g_lane[*].u_lane.u_index.u_clock_gate"] = 94.7;
    bound["g_lane[*].u_lane.u_load_gate"] = 4.0;
    bound["g_lane[*].u_lane.u_multiplier.u_operand_gate"] = 6.8;
    bound["g_lane[*].u_lane.u_multiplier.u_product_gate"] = 6.8;
    bound["g_lane[*].u_lane.u_multiplier.u_stage_gate"] = 6.8;
    bound["g_lane[*].u_lane.u_read_gate"] = 6.8;
    bound["g_lane[*].u_lane.u_search.g_slot[*].u_slot_gate"] = 46.5;
    bound["g_lane[*].u_lane.u_search.u_data_gate"] = 91.8;
    bound["g_lane[*].u_lane.u_value.u_clock_gate"] = 9.7;
    bound["u_loader.u_gate"] = 4.0;
    bound["u_reduce.g_desc[*].u_entry_gate"] = 3.1;
    bound["u_reduce.u_start_gate"] = 46.4;
    bound["u_regs.u_element_gate"] = 46.5;
    bound["u_regs.u_file_gate"] = 1.1;
    bound["u_regs.u_load_gate"] = 1.1;
    bound["u_regs.u_match_gate"] = 23.7;
    bound["u_regs.u_query_gate"] = 46.5;
    bound["u_regs.u_stall_gate"] = 46.3;
    bound["u_score_out.g_entry[*].u_meta_gate"] = 4.5;
    bound["u_score_out.g_entry[*].u_score_gate"] = 4.5;
  end

  longint cycles = 0;

  always_comb begin
    gate_activity_store::core_reset = rst;
  end

  always @(posedge clk) begin
    if (rst === 1'b0) begin
      cycles++;
    end
  end

  // instance path with every index replaced by *
  function automatic string fold(input string name);
    string folded;
    int    i;

    folded = "";
    i = 0;
    while (i < name.len()) begin
      if (name.substr(i, i) == "[") begin
        folded = {folded, "[*]"};
        while (i < name.len() && name.substr(i, i) != "]") begin
          i++;
        end
      end else begin
        folded = {folded, name.substr(i, i)};
      end
      i++;
    end
    return folded;
  endfunction

  function automatic string pad(input string text, input int width);
    string padded;

    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  // registers behind each gate class, from synthesis' registers list folded the same way
  int registers [string];

  // faults are reported after the table
  string faults [$];

  function automatic void fail(input string message);
    faults.push_back(message);
  endfunction

  function automatic void read_registers();
    string file_name;
    string line;
    string group;
    int    count;
    int    file;

    if (!$value$plusargs("registers=%s", file_name)) begin
      fail("no +registers=FILE");
      return;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", file_name));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%s %d", group, count) != 2) begin
        fail($sformatf("unparsed line in %s: %s", file_name, line));
      end else begin
        registers[group] = count;
      end
    end
    $fclose(file);
  endfunction

  final begin
    string  prefix;
    string  name;
    string  group;
    string  busiest [string];
    int     gates [string];
    real    total [string];
    real    most [string];
    real    duty;
    int     width;

    read_registers();

    prefix = here.substr(0, here.len() - INSTANCE.len() - 1);

    if (cycles == 0) begin
      fail("no cycle of clk after reset");
    end
    if (gate_activity_store::path.size() == 0) begin
      fail("no sdp_clock_gate instance found");
    end

    // fold by class
    foreach (gate_activity_store::path[i]) begin
      name = gate_activity_store::path[i];
      if (name.len() <= prefix.len() + COUNTER.len() + 1 || name.substr(0, prefix.len() - 1) != prefix
          || name.substr(name.len() - COUNTER.len() - 1, name.len() - 1) != {".", COUNTER}) begin
        fail($sformatf("gate outside sdp_top: %s", name));
        continue;
      end
      name = name.substr(prefix.len(), name.len() - COUNTER.len() - 2);
      if (gate_activity_store::edges[i] != cycles) begin
        fail($sformatf("%s took %0d edges after reset against %0d of clk", name, gate_activity_store::edges[i],
                       cycles));
      end
      if (gate_activity_store::unknown[i] != 0) begin
        fail($sformatf("%s had an unknown enable in %0d cycles after reset", name, gate_activity_store::unknown[i]));
      end
      duty = cycles == 0 ? 0.0 : 100.0 * gate_activity_store::high[i] / cycles;
      group = fold(name);
      if (!gates.exists(group)) begin
        gates[group] = 0;
        total[group] = 0.0;
        most[group] = -1.0;
      end
      gates[group]++;
      total[group] += duty;
      if (duty > most[group]) begin
        most[group] = duty;
        busiest[group] = name;
      end
    end

    // table
    width = 10;
    foreach (gates[g]) begin
      width = g.len() > width ? g.len() : width;
    end
    $display("gate activity on %0d cycles of clk after reset", cycles);
    $display("%s %5s %9s %8s %8s %8s  %s", pad("class", width), "gates", "registers", "mean %", "max %", "bound %",
             "verdict");
    foreach (gates[g]) begin
      string verdict;
      string limit;

      if (!bound.exists(g)) begin
        verdict = "no bound";
        limit = "-";
        fail($sformatf("class %s has no bound in the table", g));
      end else if (most[g] > bound[g]) begin
        verdict = $sformatf("OVER (%s)", busiest[g]);
        limit = $sformatf("%0.1f", bound[g]);
        fail($sformatf("class %s: %s at %0.2f%% over its bound of %0.1f%%", g, busiest[g], most[g], bound[g]));
      end else begin
        verdict = "ok";
        limit = $sformatf("%0.1f", bound[g]);
      end
      $display("%s %5d %9s %8.2f %8.2f %8s  %s", pad(g, width), gates[g],
               registers.exists(g) ? $sformatf("%0d", registers[g]) : "-", total[g] / gates[g], most[g], limit,
               verdict);
    end
    foreach (bound[g]) begin
      if (!gates.exists(g)) begin
        fail($sformatf("class %s of the table has no gate", g));
      end
      if (bound[g] >= 100.0) begin
        fail($sformatf("class %s has a bound of %0.1f%%, which an enable held high meets", g, bound[g]));
      end
    end

    foreach (faults[i]) begin
      $error("GATE ACTIVITY: %s", faults[i]);
    end
    if (faults.size() == 0) begin
      $display("GATE ACTIVITY PASS: %0d classes, %0d gates", gates.num(), gate_activity_store::path.size());
    end else begin
      $display("GATE ACTIVITY FAIL: %0d faults", faults.size());
    end
  end
endmodule

bind sdp_clock_gate gate_activity_counter u_gate_activity_counter (
  .clk(clk),
  .enable(enable)
);

bind sdp_top gate_activity u_gate_activity (
  .clk(clk),
  .rst(rst)
);
