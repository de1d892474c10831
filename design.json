{
  "top": "emmett_dir",
  "files": [
    "rtl/emmett_pkg.sv",
    "models/fakeram7_256x256.sv",
    "models/fakeregfile_64x64.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/queue_sram.sv",
    "rtl/ingress_port.sv",
    "rtl/ordering_unit.sv",
    "rtl/bank_slice.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/dir_pipeline.sv",
    "rtl/error_log.sv",
    "rtl/multicast.sv",
    "rtl/egress_port.sv",
    "rtl/ctl_regs.sv",
    "rtl/emmett_dir.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_ctl", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ctl_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "emmett_dir_tb",
    "files": ["tb/reference_model.sv", "tb/order_checker.sv", "tb/emmett_dir_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 2,
    "plusargs": ["+test=workload", "+test=latency", "+test=collisions", "+test=egress_stall",
                 "+test=refill_order", "+test=errors", "+test=resets", "+test=queues_full", "+test=age_order",
                 "+test=collisions +seed=2", "+test=refill_order +seed=3"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": ["fakeram7_256x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
