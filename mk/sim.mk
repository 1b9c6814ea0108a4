ifndef SIM_TOOLS_INCLUDED
include tools/sim.mk
endif

TILE_DESIGN = designs/lane_tile.json
TOP_DESIGN = designs/bert_top.json

.PHONY: sim sim-tile sim-top sim-four-state sim-four-state-tile sim-four-state-top

sim: sim-tile sim-top

sim-tile:
	$(call SIM_BUILD,$(TILE_DESIGN),$(SIM_DIR)/lane_tile)
	$(call SIM_RUN,$(TILE_DESIGN),$(SIM_DIR)/lane_tile)

sim-top:
	$(call SIM_BUILD,$(TOP_DESIGN),$(SIM_DIR)/bert_top,$(SRAM_MODELS))
	$(call SIM_RUN,$(TOP_DESIGN),$(SIM_DIR)/bert_top)

sim-four-state: sim-four-state-tile sim-four-state-top

sim-four-state-tile:
	$(call SIM_FOUR_STATE,$(TILE_DESIGN),$(SIM_DIR)/lane_tile_four_state)

sim-four-state-top:
	$(call SIM_FOUR_STATE,$(TOP_DESIGN),$(SIM_DIR)/bert_top_four_state,$(SRAM_MODELS))
