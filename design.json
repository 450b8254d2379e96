{
  "top": "pigfish_vtu",
  "files": [
    "rtl/vtu_pkg.sv",
    "rtl/vtu_sync.sv",
    "rtl/vtu_clock_gate.sv",
    "rtl/vtu_sram_128x64.sv",
    "rtl/vtu_sram_64x256.sv",
    "rtl/vtu_splitter.sv",
    "rtl/vtu_lane_xbar.sv",
    "rtl/vtu_tlb_bank.sv",
    "rtl/vtu_return_xbar.sv",
    "rtl/vtu_xlat_out.sv",
    "rtl/vtu_pvt.sv",
    "rtl/vtu_walker.sv",
    "rtl/vtu_pwc.sv",
    "rtl/vtu_apb_regs.sv",
    "rtl/pigfish_vtu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9, "target_ns": 0.9},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pigfish_vtu_tb",
    "files": ["tb/vtu_ref_pkg.sv", "tb/pigfish_vtu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pages",
      "+test=walks",
      "+test=stalls",
      "+test=invalidate",
      "+test=context",
      "+test=registers,resets",
      "+test=replacement",
      "+test=review",
      "+test=fill_window,pwc_miss",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/vtu_ref_pkg.sv",
  "macros": ["fakeram7_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
