ifndef CHECKS_TOOLS_INCLUDED
include tools/checks.mk
endif

CHECK_DIR ?= build/checks
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_CELLS := $(CHECK_DIR)/asap7_cells.v
CHECK_SRAM_MODEL ?= tb/sram_fault_pkg.sv tb/models/fakeram_256x64.sv

# sign-off runs of both levels
TILE_SIGNOFF_RUN ?= build/signoff/lane_tile
TOP_SIGNOFF_RUN ?= build/signoff/bert_top

# layouts: sign-off's copy where it exists, else the latest stage of the flow
CHECK_TILE_DEF ?= $(firstword $(wildcard $(TILE_SIGNOFF_RUN)/layout/final.def $(addprefix build/lane_tile/,12_finish.def 11_drt.def 9_repair.def 8_cts.def 7_legalize.def)))
CHECK_TOP_DEF ?= $(firstword $(wildcard $(TOP_SIGNOFF_RUN)/layout/final.def $(addprefix build/bert_top/,final.def route.def grt.def cts.def resize.def place.def)))
CHECK_TILE_ABSTRACT ?= $(firstword $(wildcard build/lane_tile/views/lane_tile.lef build/bert_top/provisional/lane_tile.lef))
CHECK_BUMPS ?= build/bert_top/reports/bumps.rpt
check_stage = $(if $(filter %drt.def %finish.def %route.def %final.def,$(1)),routed,placed)

# netlists and parasitics; the top falls back to its flow's output until its sign-off run exists
CHECK_TILE_NETLIST ?= $(TILE_SIGNOFF_RUN)/layout/final.v
CHECK_TILE_SPEF ?= $(TILE_SIGNOFF_RUN)/parasitics
top_signed_off = $(wildcard $(TOP_SIGNOFF_RUN)/layout/final.v)
CHECK_TOP_NETLIST ?= $(if $(top_signed_off),$(TOP_SIGNOFF_RUN)/layout/final.v,build/bert_top/final.v)
CHECK_TOP_SPEF ?= $(if $(top_signed_off),$(TOP_SIGNOFF_RUN)/parasitics,build/bert_top/final.spef)
CHECK_SCAN_TILE_NETLIST ?= $(CHECK_TILE_NETLIST)

# checks of the RTL alone, which a run on a changed netlist may leave out
CHECK_RTL_STEPS ?= formal sim-settling

# rtl from each level's design description
design_files = $(shell $(CHECK_PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(["+incdir+" + i for i in d.get("inc") or []] + d["files"]))' $(1) 2>/dev/null)
CHECK_TILE_RTL ?= $(call design_files,designs/lane_tile.json)
CHECK_TOP_RTL ?= $(call design_files,designs/bert_top.json)
CHECK_TOP_ALL_RTL = $(CHECK_TOP_RTL) $(filter-out $(CHECK_TOP_RTL),$(CHECK_TILE_RTL))

CHECK_TARGETS := check-layout-tile check-layout-top check-flat-timing check-scan check-reset-x check-ir-maps check-tile-model \
	check-ir-combined
CHECK_STEPS := check-layout-tile check-layout-top check-reset-x-tile-rtl check-reset-x-top-rtl \
	check-reset-x-tile-netlist check-scan-tile check-reset-x-top-netlist check-scan-top check-flat-timing check-ir-maps \
	check-tile-model check-ir-combined formal sim-settling

.PHONY: checks $(CHECK_TARGETS) check-scan-tile check-scan-top \
	check-reset-x-tile-rtl check-reset-x-top-rtl check-reset-x-tile-netlist check-reset-x-top-netlist

$(CHECK_CELLS): scripts/checks/cell_models.py
	mkdir -p $(CHECK_DIR)
	$(CHECK_PYTHON) scripts/checks/cell_models.py $@

# layout targets
check-layout-tile:
	@test -n "$(CHECK_TILE_DEF)" || { echo "FAIL no DEF of the tile under build/lane_tile"; exit 2; }
	$(CHECK_PYTHON) scripts/checks/layout_targets.py tile $(CHECK_TILE_DEF) \
		--stage $(call check_stage,$(CHECK_TILE_DEF)) $(addprefix --lef ,$(CHECK_TILE_ABSTRACT))

check-layout-top:
	@test -n "$(CHECK_TOP_DEF)" || { echo "FAIL no DEF of the top under build/bert_top"; exit 2; }
	@test -n "$(CHECK_TILE_ABSTRACT)" || { echo "FAIL no abstract of the tile under build/lane_tile"; exit 2; }
	$(CHECK_PYTHON) scripts/checks/layout_targets.py top $(CHECK_TOP_DEF) \
		--stage $(call check_stage,$(CHECK_TOP_DEF)) --lef $(CHECK_TILE_ABSTRACT) --bumps $(CHECK_BUMPS)

# flat timing, one timer session for each mode and corner
FLAT_MODES ?= func bist shift
FLAT_CORNERS ?= SS FF
FLAT_SDC_DIR ?= constraints/bert_top

check-flat-timing:
	@rm -rf $(CHECK_DIR)/flat
	@mkdir -p $(CHECK_DIR)/flat
	@status=0; \
	for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			out=$(CHECK_DIR)/flat/$${mode}_$${corner}; \
			FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$out FLAT_TOP=bert_top FLAT_TILE=lane_tile \
			FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_TILE_NETLIST=$(CHECK_TILE_NETLIST) \
			FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_TILE_SPEF=$(CHECK_TILE_SPEF) \
			FLAT_SDC_DIR=$(FLAT_SDC_DIR) \
			$(call CHECK_TIMER_RUN,scripts/checks/flat_timing.tcl,$$out.log) > /dev/null 2>&1 || status=1; \
			grep -h "^PASS\|^FAIL" $$out/summary.txt 2>/dev/null || { echo "FAIL $$mode $$corner: no summary, see $$out.log"; status=1; }; \
		done; \
	done; \
	echo "FLAT TIMING $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; exit $$status

# the tile's liberty views against flat timing on the worst paths across the tile boundary
CHECK_TILE_VIEWS ?= build/lane_tile/views
TILE_MODEL_DIR ?= $(CHECK_DIR)/tile_model
TILE_MODEL_SCRATCH ?= build/tile_model
TILE_MODEL_PATHS ?= 50
TILE_MODEL_SETUP_BOUND ?= 25
TILE_MODEL_HOLD_BOUND ?= 8
TILE_MODEL_MODES ?= $(FLAT_MODES)

check-tile-model:
	@rm -rf $(TILE_MODEL_DIR)
	@status=0; \
	for mode in $(TILE_MODEL_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			out=$(TILE_MODEL_DIR)/$${mode}_$${corner}; \
			mkdir -p $$out; \
			for session in flat_setup flat_hold model; do \
				TILE_MODEL_MODE=$$mode TILE_MODEL_CORNER=$$corner TILE_MODEL_SESSION=$$session TILE_MODEL_OUT=$$out \
				TILE_MODEL_TOP=bert_top TILE_MODEL_TILE=lane_tile TILE_MODEL_PATHS=$(TILE_MODEL_PATHS) \
				TILE_MODEL_TOP_NETLIST=$(CHECK_TOP_NETLIST) TILE_MODEL_TILE_NETLIST=$(CHECK_TILE_NETLIST) \
				TILE_MODEL_TOP_SPEF=$(CHECK_TOP_SPEF) TILE_MODEL_TILE_SPEF=$(CHECK_TILE_SPEF) \
				TILE_MODEL_VIEWS=$(CHECK_TILE_VIEWS) TILE_MODEL_SDC_DIR=$(FLAT_SDC_DIR) \
				TILE_MODEL_PAIRS="$$out/flat_setup.txt $$out/flat_hold.txt" TILE_MODEL_SCRATCH=$(TILE_MODEL_SCRATCH) \
				$(call CHECK_TIMER_RUN,scripts/checks/tile_model.tcl,$$out/$$session.log) > /dev/null 2>&1 || status=1; \
			done; \
			$(CHECK_PYTHON) scripts/checks/tile_model.py $$out \
				--setup-bound $(TILE_MODEL_SETUP_BOUND) --hold-bound $(TILE_MODEL_HOLD_BOUND) || status=1; \
		done; \
	done; \
	echo "TILE MODEL $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; exit $$status

# scan shift through every chain of the final netlists
check-scan: check-scan-tile check-scan-top

check-scan-tile: $(CHECK_CELLS)
	mkdir -p $(CHECK_DIR)/scan
	$(CHECK_PYTHON) scripts/checks/scan_chains.py $(CHECK_SCAN_TILE_NETLIST) lane_tile --chains 4 \
		--json $(CHECK_DIR)/scan/lane_tile.json --mem $(CHECK_DIR)/scan/lane_tile.mem
	$(call CHECK_SIM_RUN,$(CHECK_DIR)/scan/tile_cache,scan_shift_tb,\
		$(CHECK_SCAN_TILE_NETLIST) $(CHECK_CELLS) tb/checks/scan_shift_tb.sv,\
		$(CHECK_SIM_NETLIST_FLAGS) +chains=$(CHECK_DIR)/scan/lane_tile.mem)

check-scan-top: check-scan-tile
	$(CHECK_PYTHON) scripts/checks/scan_chains.py $(CHECK_TOP_NETLIST) bert_top --chains 16 \
		--tile lane_tile=$(CHECK_DIR)/scan/lane_tile.json \
		--json $(CHECK_DIR)/scan/bert_top.json --mem $(CHECK_DIR)/scan/bert_top.mem
	$(call CHECK_SIM_RUN,$(CHECK_DIR)/scan/top_cache,scan_shift_tb,\
		$(CHECK_TOP_NETLIST) $(CHECK_SCAN_TILE_NETLIST) $(CHECK_SRAM_MODEL) $(CHECK_CELLS) tb/checks/scan_shift_tb.sv,\
		$(CHECK_SIM_NETLIST_FLAGS) -DBERT_TOP +chains=$(CHECK_DIR)/scan/bert_top.mem)

# no control output unknown after reset, on rtl and on the final netlists
check-reset-x: check-reset-x-tile-rtl check-reset-x-top-rtl check-reset-x-tile-netlist check-reset-x-top-netlist

check-reset-x-tile-rtl: $(CHECK_CELLS)
	@test -n "$(CHECK_TILE_RTL)" || { echo "FAIL no file list in designs/lane_tile.json"; exit 2; }
	$(call CHECK_SIM_RUN,$(CHECK_DIR)/reset_x/tile_rtl,reset_x_tb,\
		$(CHECK_TILE_RTL) $(CHECK_CELLS) tb/checks/reset_x_tb.sv)

check-reset-x-top-rtl: $(CHECK_CELLS)
	@test -n "$(CHECK_TOP_RTL)" || { echo "FAIL no file list in designs/bert_top.json"; exit 2; }
	$(call CHECK_SIM_RUN,$(CHECK_DIR)/reset_x/top_rtl,reset_x_tb,\
		$(CHECK_TOP_ALL_RTL) $(CHECK_SRAM_MODEL) $(CHECK_CELLS) tb/checks/reset_x_tb.sv,-DBERT_TOP)

check-reset-x-tile-netlist: $(CHECK_CELLS)
	$(call CHECK_SIM_RUN,$(CHECK_DIR)/reset_x/tile_netlist,reset_x_tb,\
		$(CHECK_TILE_NETLIST) $(CHECK_CELLS) tb/checks/reset_x_tb.sv,$(CHECK_SIM_NETLIST_FLAGS))

check-reset-x-top-netlist: $(CHECK_CELLS)
	$(call CHECK_SIM_RUN,$(CHECK_DIR)/reset_x/top_netlist,reset_x_tb,\
		$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_SRAM_MODEL) $(CHECK_CELLS) tb/checks/reset_x_tb.sv,\
		$(CHECK_SIM_NETLIST_FLAGS) -DBERT_TOP)

# heat maps of the static drop; give IR_MAP_SCALE_MV to compare runs
IR_MAP_RUNS ?= $(foreach run,$(TILE_SIGNOFF_RUN) $(TOP_SIGNOFF_RUN),$(if $(wildcard $(run)/ir),$(run)))
IR_MAP_DIR ?= $(CHECK_DIR)/ir_maps

check-ir-maps:
	@test -n "$(strip $(IR_MAP_RUNS))" || { echo "FAIL no sign-off run with an ir folder"; exit 2; }
	@for run in $(IR_MAP_RUNS); do \
		$(CHECK_PYTHON) scripts/checks/ir_map.py $$run $(IR_MAP_DIR)/$$(basename $$run) \
			$(if $(IR_MAP_SCALE_MV),--scale-mv $(IR_MAP_SCALE_MV)) || exit 1; \
	done

# drop that the tiles' cells see: the top's drop at each tile plus the tile's own, at 1.25 times virus power
IR_COMBINED_SCALE ?= 1.25
IR_COMBINED_REPORT := $(CHECK_DIR)/ir_combined.rpt

check-ir-combined:
	@test -n "$(CHECK_TOP_DEF)" || { echo "FAIL no DEF of the top"; exit 2; }
	@test -n "$(CHECK_TILE_ABSTRACT)" || { echo "FAIL no abstract of the tile"; exit 2; }
	@mkdir -p $(CHECK_DIR)
	$(CHECK_PYTHON) scripts/checks/ir_combined.py --top-ir $(TOP_SIGNOFF_RUN)/ir --tile-ir $(TILE_SIGNOFF_RUN)/ir \
		--top-def $(CHECK_TOP_DEF) --tile-lef $(CHECK_TILE_ABSTRACT) --scale $(IR_COMBINED_SCALE) > $(IR_COMBINED_REPORT); \
		status=$$?; cat $(IR_COMBINED_REPORT); exit $$status

# the committed maps, all red at the same drop; IR_BEFORE_RUN names the tile's run before its strap fix
IR_IMAGES := doc/images/ir
IR_IMAGE_SCALE_MV ?= 10
IR_BEFORE_RUN ?=

.PHONY: ir-images

ir-images:
	@test -d $(TILE_SIGNOFF_RUN)/ir -a -d $(TOP_SIGNOFF_RUN)/ir || { echo "FAIL no ir folder in both sign-off runs"; exit 2; }
	$(CHECK_PYTHON) scripts/checks/ir_map.py $(TILE_SIGNOFF_RUN) $(CHECK_DIR)/ir_images/lane_tile --scale-mv $(IR_IMAGE_SCALE_MV)
	$(CHECK_PYTHON) scripts/checks/ir_map.py $(TOP_SIGNOFF_RUN) $(CHECK_DIR)/ir_images/bert_top --scale-mv $(IR_IMAGE_SCALE_MV) --zoom 1
	$(if $(IR_BEFORE_RUN),$(CHECK_PYTHON) scripts/checks/ir_map.py $(IR_BEFORE_RUN) $(CHECK_DIR)/ir_images/lane_tile_before --scale-mv $(IR_IMAGE_SCALE_MV))
	for rail in VDD VSS; do \
		cp $(CHECK_DIR)/ir_images/lane_tile/$$rail.png $(IR_IMAGES)/lane_tile_after_$$rail.png; \
		cp $(CHECK_DIR)/ir_images/bert_top/$$rail.png $(IR_IMAGES)/bert_top_$$rail.png; \
		$(if $(IR_BEFORE_RUN),cp $(CHECK_DIR)/ir_images/lane_tile_before/$$rail.png $(IR_IMAGES)/lane_tile_before_$$rail.png;) \
	done

# every check whose inputs exist
checks_ready = $(CHECK_RTL_STEPS) \
	$(if $(CHECK_TILE_DEF),check-layout-tile) \
	$(if $(and $(CHECK_TOP_DEF),$(CHECK_TILE_ABSTRACT)),check-layout-top) \
	$(if $(wildcard designs/lane_tile.json),check-reset-x-tile-rtl) \
	$(if $(wildcard designs/bert_top.json),check-reset-x-top-rtl) \
	$(if $(wildcard $(CHECK_TILE_NETLIST)),check-reset-x-tile-netlist check-scan-tile) \
	$(if $(and $(wildcard $(CHECK_TOP_NETLIST)),$(wildcard $(CHECK_TILE_NETLIST))),check-reset-x-top-netlist check-scan-top check-flat-timing) \
	$(if $(and $(wildcard $(CHECK_TOP_NETLIST)),$(wildcard $(CHECK_TILE_NETLIST)),$(wildcard $(CHECK_TILE_VIEWS)/lane_tile_*.lib)),check-tile-model) \
	$(if $(strip $(IR_MAP_RUNS)),check-ir-maps) \
	$(if $(and $(wildcard $(TILE_SIGNOFF_RUN)/ir),$(wildcard $(TOP_SIGNOFF_RUN)/ir)),check-ir-combined)

checks: $(checks_ready)
	@echo "checks run: $(strip $(checks_ready))"
	@echo "checks of the RTL alone left out: $(or $(strip $(filter-out $(CHECK_RTL_STEPS),formal sim-settling)),none)"
	@echo "checks without inputs, not run: $(strip $(filter-out $(checks_ready) formal sim-settling,$(CHECK_STEPS)))"
