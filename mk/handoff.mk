ifndef CHECKS_TOOLS_INCLUDED
include tools/checks.mk
endif

HANDOFF_DIR ?= build/handoff
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CELLS := $(HANDOFF_DIR)/asap7_cells.v
HANDOFF_SRAM_MODEL ?= tb/sram_fault_pkg.sv tb/models/fakeram_256x64.sv

# routed netlists of the sign-off runs, never a flow's intermediate output
TILE_SIGNOFF_RUN ?= build/signoff/lane_tile
TOP_SIGNOFF_RUN ?= build/signoff/bert_top
HANDOFF_TILE_NETLIST ?= $(TILE_SIGNOFF_RUN)/layout/final.v
HANDOFF_TOP_NETLIST ?= $(TOP_SIGNOFF_RUN)/layout/final.v

# working folder of the BIST bench, which reads tests/cases/bist below it
HANDOFF_BIST_ROOT ?= .

# traced chains, and the tables that the scan bench compares against
HANDOFF_SCAN := $(HANDOFF_DIR)/scan
HANDOFF_TILE_CHAINS ?= $(HANDOFF_SCAN)/lane_tile.mem
HANDOFF_TOP_CHAINS ?= $(HANDOFF_SCAN)/bert_top.mem

HANDOFF_FAILED = FAIL\|^ERROR\|faults not applied

.PHONY: handoff-sims sim-bist-netlist sim-scan-netlist sim-scan-netlist-tile sim-scan-netlist-top

handoff-sims: sim-bist-netlist sim-scan-netlist

$(HANDOFF_CELLS): scripts/checks/cell_models.py
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_PYTHON) scripts/checks/cell_models.py $@

# $(call handoff_need,FILES) stops on the first missing input
handoff_need = for file in $(1); do test -f $$file || { echo "FAIL missing $$file"; exit 2; }; done

# $(call handoff_sim,LOG,PASS_LINE,EXCERPT,COMMAND) passes on PASS_LINE with a clean exit and no failure line
handoff_sim = start=$$SECONDS; $(4) > $(1) 2>&1; status=$$?; \
	grep -h "$(strip $(3))" $(1); \
	if [ $$status -ne 0 ] || ! grep -q "$(strip $(2))" $(1) || grep -q "$(HANDOFF_FAILED)" $(1); then \
		tail -n 5 $(1); echo "FAIL $(1): exit $$status"; exit 1; \
	fi; \
	echo "$(notdir $(1)): wall time $$((SECONDS - start)) s"

# memory BIST through the routed top
sim-bist-netlist: $(HANDOFF_CELLS)
	@$(call handoff_need,$(HANDOFF_TOP_NETLIST) $(HANDOFF_TILE_NETLIST) $(HANDOFF_SRAM_MODEL) tb/bert_top_tb.sv)
	@mkdir -p $(HANDOFF_DIR)/bist
	@cd $(HANDOFF_BIST_ROOT) && $(call handoff_sim,$(abspath $(HANDOFF_DIR)/bist/bist.log),^BENCH PASS,\
		^BIST \|^CHECK \|^FIGURE \|^BENCH \|^ERROR,\
		$(call CHECK_SIM_RUN,$(abspath $(HANDOFF_DIR)/bist/cache),bert_top_tb,\
		$(abspath $(HANDOFF_TOP_NETLIST) $(HANDOFF_TILE_NETLIST) $(HANDOFF_SRAM_MODEL) $(HANDOFF_CELLS) tb/bert_top_tb.sv),\
		$(CHECK_SIM_NETLIST_FLAGS) +test=bist))

# chain length and one stuck flop in each chain, both levels
sim-scan-netlist: sim-scan-netlist-tile sim-scan-netlist-top

HANDOFF_TILE_SOURCES = $(HANDOFF_TILE_NETLIST) $(HANDOFF_CELLS) $(HANDOFF_SCAN)/tile_stuck.sv tb/checks/scan_shift_tb.sv
HANDOFF_TOP_SOURCES = $(HANDOFF_TOP_NETLIST) $(HANDOFF_TILE_NETLIST) $(HANDOFF_SRAM_MODEL) $(HANDOFF_CELLS) \
	$(HANDOFF_SCAN)/top_stuck.sv tb/checks/scan_shift_tb.sv

sim-scan-netlist-tile: $(HANDOFF_CELLS)
	@$(call handoff_need,$(HANDOFF_TILE_NETLIST))
	@mkdir -p $(HANDOFF_SCAN)
	$(HANDOFF_PYTHON) scripts/checks/scan_chains.py $(HANDOFF_TILE_NETLIST) lane_tile --chains 4 \
		--json $(HANDOFF_SCAN)/lane_tile.json --mem $(HANDOFF_SCAN)/lane_tile.mem
	$(HANDOFF_PYTHON) scripts/checks/scan_stuck.py $(HANDOFF_TILE_NETLIST) lane_tile \
		--chains-json $(HANDOFF_SCAN)/lane_tile.json --output $(HANDOFF_SCAN)/tile_stuck.sv
	@$(call handoff_need,$(HANDOFF_TILE_CHAINS))
	@$(call handoff_sim,$(HANDOFF_SCAN)/tile_length.log,^SCAN LENGTH PASS,^chain \|^SCAN ,\
		$(call CHECK_SIM_RUN,$(HANDOFF_SCAN)/tile_cache,scan_shift_tb,$(HANDOFF_TILE_SOURCES),\
		$(CHECK_SIM_NETLIST_FLAGS) -DSCAN_STUCK +chains=$(HANDOFF_TILE_CHAINS) +length))
	@$(call handoff_sim,$(HANDOFF_SCAN)/tile_stuck.log,^SCAN STUCK PASS,^chain \|^SCAN ,\
		$(call CHECK_SIM_RUN,$(HANDOFF_SCAN)/tile_cache,scan_shift_tb,$(HANDOFF_TILE_SOURCES),\
		$(CHECK_SIM_NETLIST_FLAGS) -DSCAN_STUCK +chains=$(HANDOFF_TILE_CHAINS) +stuck))

sim-scan-netlist-top: $(HANDOFF_CELLS) sim-scan-netlist-tile
	@$(call handoff_need,$(HANDOFF_TOP_NETLIST))
	$(HANDOFF_PYTHON) scripts/checks/scan_chains.py $(HANDOFF_TOP_NETLIST) bert_top --chains 16 \
		--tile lane_tile=$(HANDOFF_SCAN)/lane_tile.json \
		--json $(HANDOFF_SCAN)/bert_top.json --mem $(HANDOFF_SCAN)/bert_top.mem
	$(HANDOFF_PYTHON) scripts/checks/scan_stuck.py $(HANDOFF_TOP_NETLIST) bert_top \
		--chains-json $(HANDOFF_SCAN)/bert_top.json \
		--tile lane_tile=$(HANDOFF_TILE_NETLIST),$(HANDOFF_SCAN)/lane_tile.json \
		--output $(HANDOFF_SCAN)/top_stuck.sv
	@$(call handoff_need,$(HANDOFF_TOP_CHAINS))
	@$(call handoff_sim,$(HANDOFF_SCAN)/top_length.log,^SCAN LENGTH PASS,^chain \|^SCAN ,\
		$(call CHECK_SIM_RUN,$(HANDOFF_SCAN)/top_cache,scan_shift_tb,$(HANDOFF_TOP_SOURCES),\
		$(CHECK_SIM_NETLIST_FLAGS) -DBERT_TOP -DSCAN_STUCK +chains=$(HANDOFF_TOP_CHAINS) +length))
	@$(call handoff_sim,$(HANDOFF_SCAN)/top_stuck.log,^SCAN STUCK PASS,^chain \|^SCAN ,\
		$(call CHECK_SIM_RUN,$(HANDOFF_SCAN)/top_cache,scan_shift_tb,$(HANDOFF_TOP_SOURCES),\
		$(CHECK_SIM_NETLIST_FLAGS) -DBERT_TOP -DSCAN_STUCK +chains=$(HANDOFF_TOP_CHAINS) +stuck))
