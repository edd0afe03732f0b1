{
  "top": "meq_top",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "shift_clk_ph0", "period_ns": null, "target_ns": 5.0},
    {"port": "shift_clk_ph1", "period_ns": null, "target_ns": 5.0},
    {"port": "shift_clk_ph2", "period_ns": null, "target_ns": 5.0},
    {"port": "shift_clk_ph3", "period_ns": null, "target_ns": 5.0},
    {"port": "shift_clk_ph4", "period_ns": null, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "meq_tb",
    "files": ["tb/meq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=ring +ring_period_ns=10.01",
      "+test=ring_capture",
      "+test=backpressure +status_clear=overflow,union",
      "+test=cadence +cases=cadence,input_gaps +status_clear=sweep",
      "+test=core_reset +status_clear=core_reset",
      "+test=ring_reset +status_clear=ring_reset",
      "+test=held_transfer",
      "+test=freeze",
      "+test=half_set",
      "+test=isi32 +shift_hold",
      "+test=spacing +cases=spacing_before,spacing_at,spacing_after,clean_start"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/meq_model.py",
  "macros": [
    {"name": "meq_antenna", "model": "rtl/meq_antenna.sv"},
    {"name": "fakeram7_256x32", "model": "tb/macros/fakeram7_256x32.sv"},
    {"name": "fakeregfile_128x64", "model": "tb/macros/fakeregfile_128x64.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/meq_top.tcl", "sdc": ["constraints/meq_top_flow.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
