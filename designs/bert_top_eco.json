{
  "top": "bert_top",
  "files": [
    "build/eco/src/rtl/lib/sync_cell.sv",
    "build/eco/src/rtl/lib/reset_sync.sv",
    "build/eco/src/rtl/lib/clock_mux.sv",
    "build/eco/src/rtl/top/apb_slave.sv",
    "build/eco/src/rtl/top/apb_bridge.sv",
    "build/eco/src/rtl/top/cfg_fanout.sv",
    "build/eco/src/rtl/top/err_aggregate.sv",
    "build/eco/src/rtl/top/snap_ctrl.sv",
    "build/eco/src/rtl/top/mbist.sv",
    "build/eco/src/rtl/top/sram_256x64.sv",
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
    "build/eco/src/rtl/lane/lane_tile.sv",
    "build/eco/src/rtl/top/bert_top.sv"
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
      "build/eco/src/tb/sram_fault_pkg.sv",
      "build/eco/src/tb/bert_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases/lane",
      "build/eco/src/tests/cases/bist"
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
      "+test=modes",
      "+test=ctle_window",
      "+test=ctle_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/gen_cases.py",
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
