ifndef SETTLING_TOOLS_INCLUDED
include tools/settling.mk
endif

SETTLING_DIR ?= build/settling
SETTLING_MODEL = tb/models/sync_cell_settling.sv
SETTLING_TESTS = reset_core reset_apb reset_both
SETTLING_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
SETTLING_FAULT_SEEDS ?= 1 2 3 4
SETTLING_RUNS = python3 scripts/sim/settling_runs.py

# data checks of the reset sweeps; a timing message alone does not count as the fault
SETTLING_FAULT_KIND = write lost without apb_pslverr|write repeated|read ends normally with|read after the release ends normally with|took effect .* after the release

settling_files = $(shell $(SIM_DESIGN) $(TOP_DESIGN) files)
settling_top = $(shell $(SIM_DESIGN) $(TOP_DESIGN) top)

.PHONY: sim-settling sim-settling-fault

# the top bench with the settling model in place of the synchronizer cell
sim-settling:
	@test -n "$(filter rtl/lib/sync_cell.sv,$(settling_files))" || { echo "FAIL rtl/lib/sync_cell.sv is not in $(TOP_DESIGN)"; exit 2; }
	@rm -rf $(SETTLING_DIR)/cell
	@mkdir -p $(SETTLING_DIR)/cell
	$(SETTLING_RUNS) $(TOP_DESIGN) --tests "$(SETTLING_TESTS)" --seeds "$(SETTLING_SEEDS)" --logs $(SETTLING_DIR)/cell -- \
		$(call SETTLING_SIM,$(SETTLING_DIR)/cell/cache,$(settling_top),\
		-DSYNC_SETTLING $(patsubst rtl/lib/sync_cell.sv,$(SETTLING_MODEL),$(settling_files)) $(SRAM_MODELS) $(KIT_CELL_MODELS))

# the same with the handshake toggles cut to two stages, equal to the reset status, in a scratch copy of the bridge
sim-settling-fault:
	@test -n "$(filter rtl/lib/sync_cell.sv,$(settling_files))" || { echo "FAIL rtl/lib/sync_cell.sv is not in $(TOP_DESIGN)"; exit 2; }
	@test -n "$(filter rtl/top/apb_bridge.sv,$(settling_files))" || { echo "FAIL rtl/top/apb_bridge.sv is not in $(TOP_DESIGN)"; exit 2; }
	@test "$$(grep -c '\.STAGES(3)' rtl/top/apb_bridge.sv)" = 2 || { echo "FAIL rtl/top/apb_bridge.sv has no two three-stage toggle synchronizers"; exit 2; }
	@rm -rf $(SETTLING_DIR)/fault
	@mkdir -p $(SETTLING_DIR)/fault
	sed 's/\.STAGES(3)/.STAGES(2)/' rtl/top/apb_bridge.sv > $(SETTLING_DIR)/fault/apb_bridge.sv
	$(SETTLING_RUNS) $(TOP_DESIGN) --tests "$(SETTLING_TESTS)" --seeds "$(SETTLING_FAULT_SEEDS)" --logs $(SETTLING_DIR)/fault \
		--expect '$(SETTLING_FAULT_KIND)' -- \
		$(call SETTLING_SIM,$(SETTLING_DIR)/fault/cache,$(settling_top),\
		-DSYNC_SETTLING $(patsubst rtl/lib/sync_cell.sv,$(SETTLING_MODEL),$(patsubst rtl/top/apb_bridge.sv,$(SETTLING_DIR)/fault/apb_bridge.sv,$(settling_files))) \
		$(SRAM_MODELS) $(KIT_CELL_MODELS))
