{
  "top": "dcc_slice",
  "files": ["rtl/common/dcc_pkg.sv", "rtl/common/dcc_[crs]*.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "dcc_tb",
    "files": ["rtl/top/*.sv", "tb/models/fakeram7_256x256.sv", "tb/models/fakeram_256x128.sv",
              "model/dcc_reference_model.sv", "tb/dcc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": ["+test=workload", "+test=ledger_rate", "+test=reset_core", "+test=reset_axil",
                 "+test=secded", "+test=misroute", "+test=before_init", "+test=cold_cache",
                 "+test=same_index", "+test=flush_during_writes", "+test=ack_reorder", "+test=fab_out_busy"]
  },
  "spec": "doc/specification.rst",
  "model": "model/dcc_reference_model.sv",
  "macros": ["fakeram7_64x256", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/slice/config.mk", "sdc": ["constraints/dcc_slice_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
