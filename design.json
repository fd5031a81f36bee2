{
  "top": "vtlb",
  "files": [
    "rtl/vtlb_pkg.sv",
    "rtl/vtlb_clock_gate.sv",
    "rtl/vtlb_sync.sv",
    "rtl/vtlb_reset_sync.sv",
    "rtl/vtlb_sram.sv",
    "rtl/vtlb_bank_queue.sv",
    "rtl/vtlb_bank_lookup.sv",
    "rtl/vtlb_bank_mmt.sv",
    "rtl/vtlb_bank_plru.sv",
    "rtl/vtlb_bank_rspbuf.sv",
    "rtl/vtlb_bank_seq.sv",
    "rtl/vtlb_bank.sv",
    "rtl/vtlb_lane_in.sv",
    "rtl/vtlb_req_xbar.sv",
    "rtl/vtlb_rsp_xbar.sv",
    "rtl/vtlb_fault_regs.sv",
    "rtl/vtlb_inv_ctrl.sv",
    "rtl/vtlb_walk_cache.sv",
    "rtl/vtlb_walk_sharer.sv",
    "rtl/vtlb_apb_regs.sv",
    "rtl/vtlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vtlb_tb",
    "files": [
      "model/vtlb_ref_model.sv",
      "tb/vtlb_l2_model.sv",
      "tb/vtlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=invalidate +seed=4",
      "+test=walks",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_mix +seed=5",
      "+test=latency",
      "+test=faults"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vtlb_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "vtlb_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/vtlb.func.sdc",
      "constraints/vtlb.shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
