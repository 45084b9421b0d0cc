{
  "top": "scb_top",
  "files": [
    "rtl/scb_pkg.sv",
    "rtl/scb_top_pkg.sv",
    "rtl/scb_sync.sv",
    "rtl/scb_clock_gate.sv",
    "rtl/scb_sram_256x128.sv",
    "rtl/slice_intake.sv",
    "rtl/slice_merge.sv",
    "rtl/slice_loss.sv",
    "rtl/slice_nextseg.sv",
    "rtl/slice_out.sv",
    "rtl/scb_slice.sv",
    "rtl/top_reset.sv",
    "rtl/top_ack_in.sv",
    "rtl/top_tx_in.sv",
    "rtl/top_admit.sv",
    "rtl/top_merge.sv",
    "rtl/top_regs.sv",
    "rtl/scb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "mgmt_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "mgmt_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "scb_tb",
    "files": ["model/scb_ref_pkg.sv", "tb/scb_tb_pkg.sv", "tb/scb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 11,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=slice_rate",
      "+test=latency",
      "+test=directed_flow",
      "+test=directed_regs",
      "+test=wrap",
      "+test=reset_core",
      "+test=reset_mgmt",
      "+test=random +seed=1",
      "+test=random +seed=2 +mgmt_period_ns=5.013"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scb_ref_pkg.sv",
  "macros": ["fakeram_256x128", "scb_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/scb_top/config.mk", "sdc": ["constraints/scb_top_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
