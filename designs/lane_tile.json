{
  "top": "lane_tile",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lane/popcount.sv",
    "rtl/lane/adc_in.sv",
    "rtl/lane/spec_slicer.sv",
    "rtl/lane/dfe_resolve.sv",
    "rtl/lane/dfe_chain.sv",
    "rtl/lane/err_slicer.sv",
    "rtl/lane/correlate.sv",
    "rtl/lane/lms_adapt.sv",
    "rtl/lane/prbs_check.sv",
    "rtl/lane/lane_counters.sv",
    "rtl/lane/lane_regs.sv",
    "rtl/lane/lane_tile.sv"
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
      "tb/lane_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane"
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
      "+test=reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lane.py",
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
