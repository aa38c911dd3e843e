{
  "top": "dcc",
  "files": ["rtl/common/dcc_pkg.sv", "rtl/common/dcc_[crs]*.sv", "rtl/slice/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axil_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "dcc_tb",
    "files": ["model/dcc_reference_model.sv", "tb/dcc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=ledger_rate", "+test=reset_core", "+test=reset_axil",
                 "+test=secded", "+test=misroute", "+test=before_init", "+test=cold_cache",
                 "+test=same_index", "+test=flush_during_writes", "+test=ack_reorder", "+test=fab_out_busy"]
  },
  "spec": "doc/specification.rst",
  "model": "model/dcc_reference_model.sv",
  "macros": ["dcc_slice", "fakeram7_64x256", "fakeram7_64x28", "fakeram7_256x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/dcc_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
