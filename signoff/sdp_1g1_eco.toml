include = "signoff/sdp_1g1.limits.toml"
design = "design.json"

# the start is a released layout folder, the ECO's layout another (-D start=FOLDER -D eco=FOLDER)
[vars]
start = "build/layout"
eco = "build/eco"

[files]
synth = "build/synth/sdp.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# A metal-only change keeps every cell in its place, the ports and pins, the outline and the clock tree, and a
# gate taken over by a spare of its function keeps the logic. Signals route on M2 to M7, and a new pin access
# lands a VIA12 on M1, so only the supply layers above stay as they were.
[frozen]
start = "$start/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree", "logic"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only ECO on M2 to M7 that moves a gate's function to a spare cell of the same function"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

# the workload at the grade's period; the benches keep design.json's 1.0 ns
[power]
workload = "test=workload +period_ns=0.909"

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "the scan chains are stitched after placement, and functional use holds scan_en and test_mode at 0"

# bits 63:48 of each list entry are not used by the entry format
[[allow]]
what = "unread_input"
names = ["ld_tdata[48]", "ld_tdata[49]", "ld_tdata[50]", "ld_tdata[51]", "ld_tdata[52]", "ld_tdata[53]", "ld_tdata[54]", "ld_tdata[55]", "ld_tdata[56]", "ld_tdata[57]", "ld_tdata[58]", "ld_tdata[59]", "ld_tdata[60]", "ld_tdata[61]", "ld_tdata[62]", "ld_tdata[63]", "ld_tdata[112]", "ld_tdata[113]", "ld_tdata[114]", "ld_tdata[115]", "ld_tdata[116]", "ld_tdata[117]", "ld_tdata[118]", "ld_tdata[119]", "ld_tdata[120]", "ld_tdata[121]", "ld_tdata[122]", "ld_tdata[123]", "ld_tdata[124]", "ld_tdata[125]", "ld_tdata[126]", "ld_tdata[127]"]
reason = "bits 63:48 of each 64-bit list entry are not used by the list format"

# register port handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request", "u_cfg_port.core_ack"]
reason = "the request level goes to the core and the acknowledge level back, each through two flops"

# held request and read data, sampled only after the synchronized level says they are stable
[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.hold_write", "u_cfg_port.hold_addr", "u_cfg_port.hold_wdata", "u_cfg_port.core_read_data"]
reason = "held from before the request level rises until the acknowledge is seen low, and the read data from before the acknowledge rises until the request falls"

# reset ports into their synchronizers' first stages
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stages[0]"]
modes = ["func"]
reason = "an outside pin, synchronized on both edges by three flops of clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.stages[0]"]
modes = ["func"]
reason = "an outside pin, synchronized on both edges by three flops of cfg_clk"

# The raw core reset through the test bypass of its synchronizer: every register that the synchronized reset
# clears or loads, and every clock gate, since the reset is ORed into each gate's enable. The raw gating of
# qry_tready, ld_tready and sc_tvalid, and that of cfg_ack by cfg_rst_n, reach no register, so the search
# finds no crossing there. The configuration reset's bypass is cut by the case analysis.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = [
  "g_lane[*].u_lane.addend", "g_lane[*].u_lane.addend_zero", "g_lane[*].u_lane.adding",
  "g_lane[*].u_lane.elem_ready", "g_lane[*].u_lane.element_count", "g_lane[*].u_lane.element_read_pointer",
  "g_lane[*].u_lane.element_write_pointer", "g_lane[*].u_lane.finished", "g_lane[*].u_lane.idle",
  "g_lane[*].u_lane.load_active", "g_lane[*].u_lane.match_count", "g_lane[*].u_lane.operand_match",
  "g_lane[*].u_lane.operand_valid", "g_lane[*].u_lane.part_valid", "g_lane[*].u_lane.partial",
  "g_lane[*].u_lane.partial_count", "g_lane[*].u_lane.partial_read_pointer",
  "g_lane[*].u_lane.partial_write_pointer", "g_lane[*].u_lane.product_count", "g_lane[*].u_lane.product_match",
  "g_lane[*].u_lane.product_read_pointer", "g_lane[*].u_lane.product_valid",
  "g_lane[*].u_lane.product_write_pointer", "g_lane[*].u_lane.query_count", "g_lane[*].u_lane.query_read_pointer",
  "g_lane[*].u_lane.query_write_pointer", "g_lane[*].u_lane.read_match", "g_lane[*].u_lane.read_valid",
  "g_lane[*].u_lane.u_search.current_searching", "g_lane[*].u_lane.u_search.decide_match",
  "g_lane[*].u_lane.u_search.decide_valid", "g_lane[*].u_lane.u_search.g_slot[0].slot_searching",
  "g_lane[*].u_lane.u_search.g_slot[1].slot_searching", "g_lane[*].u_lane.u_search.phase",
  "g_lane[*].u_lane.u_search.read_issued",
  "u_dispatch.at_boundary", "u_dispatch.count", "u_dispatch.desc_valid", "u_dispatch.dispatch_first",
  "u_dispatch.element_accepted", "u_dispatch.first_lane", "u_dispatch.lane_count", "u_dispatch.lane_next",
  "u_dispatch.lane_select", "u_dispatch.load_grant", "u_dispatch.load_wait", "u_dispatch.open_count",
  "u_dispatch.read_pointer", "u_dispatch.ready", "u_dispatch.recent_push", "u_dispatch.stall_cycle",
  "u_dispatch.write_pointer",
  "u_loader.active", "u_loader.active_len", "u_loader.beat_count", "u_loader.data_done", "u_loader.load_error",
  "u_loader.load_write", "u_loader.ready", "u_loader.tlast_seen", "u_loader.word0_index", "u_loader.write_count",
  "u_reduce.chain_valid", "u_reduce.credit_return", "u_reduce.desc_count", "u_reduce.meta_valid",
  "u_reduce.read_pointer", "u_reduce.write_pointer",
  "u_score_out.available", "u_score_out.meta_pointer", "u_score_out.out_valid", "u_score_out.out_valid_copy",
  "u_score_out.read_pointer", "u_score_out.reserved", "u_score_out.score_pointer", "u_score_out.score_sent",
  "u_score_out.taken",
  "u_regs.element_count", "u_regs.element_wrap", "u_regs.enable", "u_regs.list_len", "u_regs.load_count",
  "u_regs.load_error_flag", "u_regs.load_wrap", "u_regs.match_count", "u_regs.match_wrap", "u_regs.query_count",
  "u_regs.query_wrap", "u_regs.stall_count", "u_regs.stall_wrap",
  "u_cfg_port.access_addr", "u_cfg_port.access_valid", "u_cfg_port.access_wdata", "u_cfg_port.access_write",
  "u_cfg_port.core_ack", "u_cfg_port.started",
  "*.u_cell.ENA"
]
modes = ["func"]
reason = "the test bypass of the core reset synchronizer, rst = test_mode ? !rst_n : !stages[2], which mode func holds at test_mode = 0: the synthesized multiplexer keeps a term of rst_n and the last stage that the case analysis does not cut, and the last stage's own term covers it, so no edge of rst_n passes while test_mode is 0"


# open-query depth: a stream of one-element queries that all match, the credit limit, and wrap past the depth
[[extra_bench]]
top = "sdp_depth_tb"
files = ["tb/sdp_tb_arith.sv", "tests/sdp_depth_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stream", "+test=credits +seed=2", "+test=wrap +seed=3", "+test=wrap +seed=4"]

# register port at the 1.1 GHz grade's core period against cfg_clk, a clock ratio of 4.4; the bench keeps its own
# 0.909 ns core period and reads no +period_ns
[[extra_bench]]
top = "sdp_regport_tb"
files = ["tb/sdp_tb_arith.sv", "tests/sdp_regport_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2", "+seed=3", "+seed=4"]

# the score FIFO filled with sc_tready low and drained 3L + 1 times, the write pointer starting at each entry
[[extra_bench]]
top = "sdp_score_fill_tb"
files = ["tb/sdp_tb_arith.sv", "tests/sdp_score_fill_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]
