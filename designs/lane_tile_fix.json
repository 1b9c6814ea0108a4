{
  "top": "lane_tile",
  "files": [
    "build/fix/src/rtl/lib/clock_gate.sv",
    "build/fix/src/rtl/lane/popcount.sv",
    "build/fix/src/rtl/lane/adc_in.sv",
    "build/fix/src/rtl/lane/spec_slicer.sv",
    "build/fix/src/rtl/lane/dfe_resolve.sv",
    "build/fix/src/rtl/lane/dfe_chain.sv",
    "build/fix/src/rtl/lane/err_slicer.sv",
    "build/fix/src/rtl/lane/correlate.sv",
    "build/fix/src/rtl/lane/lms_adapt.sv",
    "build/fix/src/rtl/lane/prbs_check.sv",
    "build/fix/src/rtl/lane/lane_counters.sv",
    "build/fix/src/rtl/lane/lane_regs.sv",
    "build/fix/src/rtl/lane/lane_tile.sv"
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
      "build/fix/src/tb/lane_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/fix/src/tests/cases/lane"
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
  "model": "build/fix/src/model/lane.py",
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
