{
  "top": "lu_tile",
  "files": [
    "rtl/lu_clock_gate.sv",
    "rtl/lu_pe.sv",
    "rtl/lu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "lu_tile_tb",
    "files": [
      "tb/lu_tile_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=passes",
      "+test=dot",
      "+test=fma",
      "+test=enables_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/lu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lu_tile/config.tcl",
    "sdc": [
      "constraints/lu_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
