{
  "top": "dtc_engine",
  "files": [
    "rtl/dtc_clock_gate.sv",
    "rtl/dtc_grid_sram.sv",
    "rtl/dtc_input.sv",
    "rtl/dtc_config.sv",
    "rtl/dtc_extrap.sv",
    "rtl/dtc_prompt_hist.sv",
    "rtl/dtc_fill.sv",
    "rtl/dtc_event_ctrl.sv",
    "rtl/dtc_labeler.sv",
    "rtl/dtc_op_queue.sv",
    "rtl/dtc_union.sv",
    "rtl/dtc_resolve.sv",
    "rtl/dtc_output.sv",
    "rtl/dtc_engine.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dtc_engine_tb",
    "files": ["rtl/models/fakeregfile_128x64.sv", "tb/dtc_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_1",
      "+test=random_2",
      "+test=random_3",
      "+test=deposits",
      "+test=shapes",
      "+test=config",
      "+test=veto",
      "+test=bypass",
      "+test=overflow",
      "+test=reset",
      "+test=errors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dtc_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/dtc_engine/setup.tcl", "sdc": ["constraints/dtc_engine.func.sdc"]},
  "goal": {"figure": "bench_event_latency_cycles", "claimed": 350},
  "lineage": {"kind": "own", "documents": []}
}
