rtl/lib/sync_cell.sv
rtl/lib/reset_sync.sv
rtl/lib/clock_mux.sv
rtl/top/apb_slave.sv
rtl/top/apb_bridge.sv
rtl/top/cfg_fanout.sv
rtl/top/err_aggregate.sv
rtl/top/snap_ctrl.sv
rtl/top/mbist.sv
rtl/top/sram_256x64.sv
rtl/top/bert_top.sv
