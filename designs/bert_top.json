{
  "top": "bert_top",
  "files": [
    "rtl/lib/sync_cell.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/top/apb_slave.sv",
    "rtl/top/apb_bridge.sv",
    "rtl/top/cfg_fanout.sv",
    "rtl/top/err_aggregate.sv",
    "rtl/top/snap_ctrl.sv",
    "rtl/top/mbist.sv",
    "rtl/top/sram_256x64.sv",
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
    "rtl/lane/lane_tile.sv",
    "rtl/top/bert_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bert_top_tb",
    "files": [
      "tb/sram_fault_pkg.sv",
      "tb/bert_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane",
      "tests/cases/bist"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lanes",
      "+test=snapshot",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=modes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gen_cases.py",
  "macros": [
    "fakeram_256x64",
    "lane_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/bert_top/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
