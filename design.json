{
  "top": "mof",
  "files": [
    "rtl/mof_sync.sv",
    "rtl/mof_reset_sync.sv",
    "rtl/mof_clock_gate.sv",
    "rtl/mof_sram_2p.sv",
    "rtl/mof_buffer.sv",
    "rtl/mof_pair_check.sv",
    "rtl/mof_prefetch.sv",
    "rtl/mof_window.sv",
    "rtl/mof_select.sv",
    "rtl/mof_merge.sv",
    "rtl/mof_credit.sv",
    "rtl/mof_csr.sv",
    "rtl/mof_csr_core.sv",
    "rtl/mof.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "mof_tb",
    "files": ["tb/fakeregfile_32x46.v", "model/mof_model.sv", "tb/mof_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=fusion", "+test=branch_class", "+test=flush", "+test=reset",
                 "+test=apb", "+test=clocks", "+test=stall", "+test=reach", "+test=random +seed=1",
                 "+test=random +seed=2", "+test=random +seed=3"]
  },
  "spec": "doc/interface.rst",
  "model": "model/mof_model.sv",
  "macros": ["fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mof_func.sdc"]},
  "goal": {"figure": "bench_uops_in_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
