ifndef CHECKS_TOOLS_INCLUDED
include tools/checks.mk
endif

# the hand-off simulations' cell models, named here too because this file is read before mk/handoff.mk
HANDOFF_DIR ?= build/handoff
CAPTURE_CELLS = $(HANDOFF_DIR)/asap7_cells.v

# scan capture on the routed netlists against one clock edge of the RTL
CAPTURE_DIR = $(HANDOFF_DIR)/capture
CAPTURE_TILE_RTL ?= $(call design_files,designs/lane_tile_eco.json)
CAPTURE_TOP_RTL ?= $(call design_files,designs/bert_top_eco.json)
CAPTURE_TILE_ORDER ?= build/lane_tile/scan_order.tcl
CAPTURE_TILE_CANDIDATES ?= 8192
CAPTURE_TOP_CANDIDATES ?= 8192
CAPTURE_MINIMUM ?= 128
CAPTURE_SEED ?= 1

CAPTURE_SCRIPT = $(HANDOFF_PYTHON) scripts/checks/scan_capture.py
CAPTURE_EXCERPT = ^unknown source\|^timing\|^mismatch\|^unknown:\|^one value\|^SCAN
CAPTURE_TILE_DESIGN = --map $(CAPTURE_DIR)/tile/lane_tile.map --chains-json $(CAPTURE_DIR)/tile/lane_tile.json \
	--netlist $(HANDOFF_TILE_NETLIST) --module lane_tile
CAPTURE_TOP_DESIGN = --map $(CAPTURE_DIR)/top/bert_top.map --chains-json $(CAPTURE_DIR)/top/bert_top.json \
	--netlist $(HANDOFF_TOP_NETLIST) --module bert_top --tile lane_tile=$(HANDOFF_TILE_NETLIST) \
	$(addprefix --macro-model ,$(filter-out %_pkg.sv,$(HANDOFF_SRAM_MODEL)))

.PHONY: sim-capture-netlist sim-capture-netlist-tile sim-capture-netlist-top sim-capture-fault

sim-capture-netlist: sim-capture-netlist-tile sim-capture-netlist-top

# $(call capture_trace_tile,DIR) traces the tile's chains with every flop's position and register, which
# the top's trace builds on
capture_trace_tile = $(HANDOFF_PYTHON) scripts/checks/scan_chains.py $(HANDOFF_TILE_NETLIST) lane_tile --chains 4 \
	--json $(1)/lane_tile.json --map $(1)/lane_tile.map

# $(call capture_reference,DIR,DEFINES,RTL_FILES,STATES,INPUTS,OUTPUT,MORE) runs the RTL bench
capture_reference = $(call CHECK_SIM_RUN,$(1)/reference_cache,capture_reference_tb,\
	$(3) tb/checks/capture_reference_tb.sv,$(CHECK_SIM_NETLIST_FLAGS) $(2) +incdir+$(1) \
	+state=$(1)/$(4) +inputs=$(1)/$(5) +reference=$(1)/$(6) $(7))

# $(call capture_run,DIR,DEFINES,NETLIST_FILES,RTL_FILES,MAP,CHAINS_JSON,CANDIDATES) screens the candidates on
# the RTL, then runs the kept patterns on the netlist and the reference on the SRAM outputs that the netlist saw
capture_run = \
	$(call handoff_sim,$(1)/screen.log,^SCAN CAPTURE SCREEN DONE,^SCAN ,\
		$(call capture_reference,$(1),$(2),$(4),candidates.mem,candidate_inputs.mem,selected.txt,\
		+screen +patterns=$(strip $(7)) +minimum=$(CAPTURE_MINIMUM))) && \
	$(CAPTURE_SCRIPT) select --map $(5) --chains-json $(6) --output $(1) && \
	$(call handoff_sim,$(1)/netlist.log,^SCAN CAPTURE NETLIST DONE,^SCAN ,\
		$(call CHECK_SIM_RUN,$(1)/netlist_cache,scan_capture_tb,$(3) tb/checks/scan_capture_tb.sv,\
		$(CHECK_SIM_NETLIST_FLAGS) $(2) +incdir+$(1) +patterns=$$(cat $(1)/patterns.txt) +load=$(1)/load.mem \
		+inputs=$(1)/inputs.mem +unload=$(1)/unload.txt +sources=$(1)/sources.txt)) && \
	$(call handoff_sim,$(1)/reference.log,^SCAN CAPTURE REFERENCE DONE,^SCAN ,\
		$(call capture_reference,$(1),$(2),$(4),state.mem,inputs.mem,reference.txt,\
		+patterns=$$(cat $(1)/patterns.txt) +sources=$(1)/sources.txt))

# $(call capture_compare,DIR,DESIGN,REFERENCE_DIR) compares a run's unload with a reference run
capture_compare = $(CAPTURE_SCRIPT) compare $(2) --setup $(3)/capture.json --unload $(1)/unload.txt \
	--sources $(1)/sources.txt --reference $(3)/reference.txt --reference-sources $(3)/sources.txt

sim-capture-netlist-tile: $(CAPTURE_CELLS)
	@$(call handoff_need,$(HANDOFF_TILE_NETLIST) $(CAPTURE_TILE_ORDER) $(filter-out +incdir+%,$(CAPTURE_TILE_RTL)))
	@mkdir -p $(CAPTURE_DIR)/tile
	$(call capture_trace_tile,$(CAPTURE_DIR)/tile)
	$(CAPTURE_SCRIPT) prepare $(CAPTURE_TILE_DESIGN) --rtl $(filter-out +incdir+%,$(CAPTURE_TILE_RTL)) \
		--candidates $(CAPTURE_TILE_CANDIDATES) --minimum $(CAPTURE_MINIMUM) --seed $(CAPTURE_SEED) \
		--order $(CAPTURE_TILE_ORDER) --output $(CAPTURE_DIR)/tile
	@$(call capture_run,$(CAPTURE_DIR)/tile,,$(HANDOFF_TILE_NETLIST) $(HANDOFF_CELLS),\
		$(CAPTURE_TILE_RTL) $(HANDOFF_CELLS),$(CAPTURE_DIR)/tile/lane_tile.map,$(CAPTURE_DIR)/tile/lane_tile.json,\
		$(CAPTURE_TILE_CANDIDATES))
	@$(call handoff_sim,$(CAPTURE_DIR)/tile/compare.log,^SCAN CAPTURE PASS,$(CAPTURE_EXCERPT),\
		$(call capture_compare,$(CAPTURE_DIR)/tile,$(CAPTURE_TILE_DESIGN),$(CAPTURE_DIR)/tile))

sim-capture-netlist-top: $(CAPTURE_CELLS)
	@$(call handoff_need,$(HANDOFF_TILE_NETLIST) $(HANDOFF_TOP_NETLIST) $(HANDOFF_SRAM_MODEL) \
		$(filter-out +incdir+%,$(CAPTURE_TOP_RTL)))
	@mkdir -p $(CAPTURE_DIR)/top
	$(call capture_trace_tile,$(CAPTURE_DIR)/top)
	$(HANDOFF_PYTHON) scripts/checks/scan_chains.py $(HANDOFF_TOP_NETLIST) bert_top --chains 16 \
		--tile lane_tile=$(CAPTURE_DIR)/top/lane_tile.json --tile-map lane_tile=$(CAPTURE_DIR)/top/lane_tile.map \
		--json $(CAPTURE_DIR)/top/bert_top.json --map $(CAPTURE_DIR)/top/bert_top.map
	$(CAPTURE_SCRIPT) prepare $(CAPTURE_TOP_DESIGN) --rtl $(filter-out +incdir+%,$(CAPTURE_TOP_RTL)) \
		--candidates $(CAPTURE_TOP_CANDIDATES) --minimum $(CAPTURE_MINIMUM) --seed $(CAPTURE_SEED) \
		--output $(CAPTURE_DIR)/top
	@$(call capture_run,$(CAPTURE_DIR)/top,-DBERT_TOP,\
		$(HANDOFF_TOP_NETLIST) $(HANDOFF_TILE_NETLIST) $(HANDOFF_SRAM_MODEL) $(HANDOFF_CELLS),\
		$(CAPTURE_TOP_RTL) $(HANDOFF_SRAM_MODEL) $(HANDOFF_CELLS),$(CAPTURE_DIR)/top/bert_top.map,\
		$(CAPTURE_DIR)/top/bert_top.json,$(CAPTURE_TOP_CANDIDATES))
	@$(call handoff_sim,$(CAPTURE_DIR)/top/compare.log,^SCAN CAPTURE PASS,$(CAPTURE_EXCERPT),\
		$(call capture_compare,$(CAPTURE_DIR)/top,$(CAPTURE_TOP_DESIGN),$(CAPTURE_DIR)/top))

# a copy of the tile with one logic output inverted on a capture path must fail against the tile's reference
sim-capture-fault: sim-capture-netlist-tile
	@mkdir -p $(CAPTURE_DIR)/fault
	$(CAPTURE_SCRIPT) fault --map $(CAPTURE_DIR)/tile/lane_tile.map --netlist $(HANDOFF_TILE_NETLIST) --module lane_tile \
		--output $(CAPTURE_DIR)/fault/lane_tile.v
	@$(call handoff_sim,$(CAPTURE_DIR)/fault/netlist.log,^SCAN CAPTURE NETLIST DONE,^SCAN ,\
		$(call CHECK_SIM_RUN,$(CAPTURE_DIR)/fault/netlist_cache,scan_capture_tb,\
		$(CAPTURE_DIR)/fault/lane_tile.v $(HANDOFF_CELLS) tb/checks/scan_capture_tb.sv,\
		$(CHECK_SIM_NETLIST_FLAGS) +incdir+$(CAPTURE_DIR)/tile +patterns=$$(cat $(CAPTURE_DIR)/tile/patterns.txt) \
		+load=$(CAPTURE_DIR)/tile/load.mem \
		+inputs=$(CAPTURE_DIR)/tile/inputs.mem +unload=$(CAPTURE_DIR)/fault/unload.txt \
		+sources=$(CAPTURE_DIR)/fault/sources.txt))
	@$(call capture_compare,$(CAPTURE_DIR)/fault,$(CAPTURE_TILE_DESIGN),$(CAPTURE_DIR)/tile) \
		> $(CAPTURE_DIR)/fault/compare.log 2>&1; status=$$?; \
	grep -h "^mismatch" $(CAPTURE_DIR)/fault/compare.log | head -n 5; grep -h "^SCAN" $(CAPTURE_DIR)/fault/compare.log; \
	if [ $$status -eq 1 ] && grep -q "^SCAN CAPTURE FAIL: [0-9]* bits differ" $(CAPTURE_DIR)/fault/compare.log; then \
		echo "SCAN CAPTURE FAULT PASS: the planted fault gives mismatches and exit $$status"; \
	else \
		echo "SCAN CAPTURE FAULT FAIL: the faulty netlist was not caught (exit $$status)"; exit 1; \
	fi
