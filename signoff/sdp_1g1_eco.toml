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

# reset ports into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stages"]
modes = ["func"]
reason = "an outside pin, synchronized on both edges by three flops of clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.stages"]
modes = ["func"]
reason = "an outside pin, synchronized on both edges by three flops of cfg_clk"

# raw reset gating of the handshake outputs
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "the raw core reset forces qry_tready, ld_tready and sc_tvalid low at once, and so also masks the transfer that the score FIFO counts; every flop it reaches is held by the synchronized reset from the third clk edge after either edge of rst_n, and a transfer that the core takes in the edges before is cleared there, seen only by a register read performed in those edges as the interface states under Resets"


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
