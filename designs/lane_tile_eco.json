{
  "top": "lane_tile",
  "files": [
    "build/eco/src/rtl/lib/clock_gate.sv",
    "build/eco/src/rtl/lane/popcount.sv",
    "build/eco/src/rtl/lane/adc_in.sv",
    "build/eco/src/rtl/lane/spec_slicer.sv",
    "build/eco/src/rtl/lane/dfe_resolve.sv",
    "build/eco/src/rtl/lane/dfe_chain.sv",
    "build/eco/src/rtl/lane/err_slicer.sv",
    "build/eco/src/rtl/lane/correlate.sv",
    "build/eco/src/rtl/lane/lms_adapt.sv",
    "build/eco/src/rtl/lane/prbs_check.sv",
    "build/eco/src/rtl/lane/lane_counters.sv",
    "build/eco/src/rtl/lane/lane_regs.sv",
    "build/eco/src/rtl/lane/lane_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lane_tile_tb",
    "files": [
      "build/eco/src/tb/lane_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases/lane"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=adapt",
      "+test=gaps",
      "+test=checker",
      "+test=dead",
      "+test=lol",
      "+test=ctle",
      "+test=regs",
      "+test=reset",
      "+test=ctle_window",
      "+test=ctle_timing",
      "+test=ctle_limit"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/lane.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/lane_tile/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
