{
  "top": "vtlb_bank",
  "files": [
    "rtl/vtlb_pkg.sv",
    "rtl/vtlb_clock_gate.sv",
    "rtl/vtlb_sram.sv",
    "rtl/vtlb_bank_queue.sv",
    "rtl/vtlb_bank_lookup.sv",
    "rtl/vtlb_bank_mmt.sv",
    "rtl/vtlb_bank_plru.sv",
    "rtl/vtlb_bank_rspbuf.sv",
    "rtl/vtlb_bank_seq.sv",
    "rtl/vtlb_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/bank/config.mk", "sdc": ["constraints/vtlb_bank.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
