{
  "top": "meq_antenna",
  "files": [
    "rtl/meq_antenna.sv",
    "rtl/meq_antenna_ring_node.sv",
    "rtl/meq_clock_gate.sv",
    "rtl/meq_clock_mux.sv",
    "rtl/meq_derotator.sv",
    "rtl/meq_equalizer_column.sv",
    "rtl/meq_handshake_sink.sv",
    "rtl/meq_handshake_source.sv",
    "rtl/meq_lms_update.sv",
    "rtl/meq_ring_link.sv",
    "rtl/meq_sine_table.sv",
    "rtl/meq_sram_sp256x32.sv",
    "rtl/meq_symbol_buffer.sv",
    "rtl/meq_sync.sv",
    "rtl/meq_tap_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "shift_clk", "period_ns": null, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "meq_tb",
    "files": [
      "rtl/meq_acquisition.sv",
      "rtl/meq_cordic.sv",
      "rtl/meq_input_qualifier.sv",
      "rtl/meq_output_buffer.sv",
      "rtl/meq_phase_control.sv",
      "rtl/meq_pilot_banks.sv",
      "rtl/meq_pilot_correlator.sv",
      "rtl/meq_pilot_estimator.sv",
      "rtl/meq_read_scheduler.sv",
      "rtl/meq_sram_tp128x64.sv",
      "rtl/meq_status.sv",
      "rtl/meq_stream_slicer.sv",
      "rtl/meq_top.sv",
      "rtl/meq_top_ring_node.sv",
      "rtl/meq_wiener_interpolator.sv",
      "tb/meq_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_ant0",
    "plusargs": [
      "+test=workload",
      "+test=ring +ring_period_ns=10.01",
      "+test=ring_capture",
      "+test=backpressure",
      "+test=cadence +cases=cadence,input_gaps",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=held_transfer",
      "+test=freeze",
      "+test=half_set",
      "+test=isi32 +shift_hold",
      "+test=spacing +cases=spacing_before,spacing_at,spacing_after"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/meq_model.py",
  "macros": [
    {"name": "fakeram7_256x32", "model": "tb/macros/fakeram7_256x32.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/meq_antenna.tcl", "sdc": ["constraints/meq_antenna_flow.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
