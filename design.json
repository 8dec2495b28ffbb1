{
  "top": "sdp_top",
  "files": [
    "rtl/sdp_bf16_mul.sv",
    "rtl/sdp_cfg_port.sv",
    "rtl/sdp_clock_gate.sv",
    "rtl/sdp_dispatch.sv",
    "rtl/sdp_fp32_add.sv",
    "rtl/sdp_lane.sv",
    "rtl/sdp_loader.sv",
    "rtl/sdp_reduce.sv",
    "rtl/sdp_regs.sv",
    "rtl/sdp_reset_sync.sv",
    "rtl/sdp_score_out.sv",
    "rtl/sdp_search.sv",
    "rtl/sdp_sram_index.sv",
    "rtl/sdp_sram_value.sv",
    "rtl/sdp_sync.sv",
    "rtl/sdp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sdp_tb",
    "files": [
      "tb/sdp_tb_arith.sv",
      "tb/sdp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 11,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=edges +seed=3",
      "+test=arbitration +seed=4",
      "+test=framing +seed=5",
      "+test=float +seed=6",
      "+test=rotation +seed=7",
      "+test=registers +seed=8",
      "+test=resets +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=idle_reset +seed=10",
      "+test=cases +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sdp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_per_peak",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
