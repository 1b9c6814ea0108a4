{
  "top": "bert_top",
  "files": [
    "build/fix/src/rtl/lib/sync_cell.sv",
    "build/fix/src/rtl/lib/reset_sync.sv",
    "build/fix/src/rtl/lib/clock_mux.sv",
    "build/fix/src/rtl/top/apb_slave.sv",
    "build/fix/src/rtl/top/apb_bridge.sv",
    "build/fix/src/rtl/top/cfg_fanout.sv",
    "build/fix/src/rtl/top/err_aggregate.sv",
    "build/fix/src/rtl/top/snap_ctrl.sv",
    "build/fix/src/rtl/top/mbist.sv",
    "build/fix/src/rtl/top/sram_256x64.sv",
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
    "build/fix/src/rtl/lane/lane_tile.sv",
    "build/fix/src/rtl/top/bert_top.sv"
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
      "build/fix/src/tb/sram_fault_pkg.sv",
      "build/fix/src/tb/bert_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/fix/src/tests/cases/lane",
      "build/fix/src/tests/cases/bist"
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
      "+test=ctle_reset",
      "+test=snap_clear"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/fix/src/model/gen_cases.py",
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
