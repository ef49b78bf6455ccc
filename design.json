{
  "top": "lu_engine",
  "files": [
    "rtl/lu_sync.sv",
    "rtl/lu_clock_gate.sv",
    "rtl/lu_sram.sv",
    "rtl/lu_bank.sv",
    "rtl/lu_pe.sv",
    "rtl/lu_tile.sv",
    "rtl/lu_recip.sv",
    "rtl/lu_pivot.sv",
    "rtl/lu_feed_a.sv",
    "rtl/lu_feed_b.sv",
    "rtl/lu_writeback.sv",
    "rtl/lu_stream.sv",
    "rtl/lu_ring.sv",
    "rtl/lu_ring_cdc.sv",
    "rtl/lu_sequencer.sv",
    "rtl/lu_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lu_engine_tb",
    "files": [
      "tb/lu_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=schur_bp",
      "+test=full",
      "+test=panels",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=sweep_core",
      "+test=sweep_ring",
      "+test=sweep_both",
      "+test=stalls"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/lu_model.py",
  "macros": [
    "fakeram7_256x256",
    "lu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lu_engine/config.tcl",
    "sdc": [
      "constraints/lu_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_schur_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
