{
  "top": "trap_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_tree.sv",
    "rtl/version_tie.sv",
    "rtl/reg_port.sv",
    "rtl/ingest.sv",
    "rtl/line_sequencer.sv",
    "rtl/lb_bank.sv",
    "rtl/line_buffer.sv",
    "rtl/window_xbar.sv",
    "rtl/window.sv",
    "rtl/neighbor_test.sv",
    "rtl/max_tree.sv",
    "rtl/decision_array.sv",
    "rtl/output_stage.sv",
    "rtl/trap_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "trap_engine_tb",
    "files": [
      "build/bench/tb/trap_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bench/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1 +stall_in=30 +stall_out=30 +poll +hold_last=300",
      "+test=reset_rate +case=radius1",
      "+test=radius0 +seed=5 +stall_out=25 +poll",
      "+test=settings +poll",
      "+test=flush_wait +case=onelines +seed=2 +stall_out=40 +poll",
      "+test=late +poll_edges",
      "+test=reset +seed=3 +poll",
      "+test=reset +seed=3 +verilator+rand+reset+2 +verilator+seed+18",
      "+test=framing +poll",
      "+test=regs +poll",
      "+test=snapshot +seed=4 +stall_out=20"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/trap_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trap_engine/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Synthesis of Asynchronous Systems from Data Flow Specifications"
    ]
  }
}
