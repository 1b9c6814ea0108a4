# release 1.4: two RTL mends, made as a change order on the routed 1.3 layouts of both levels (the
# 1.2 layouts), from the release 1.1 sources with the patches of eco/1.4 applied to a copy
FIX_DIR := build/fix
FIX_SRC := $(FIX_DIR)/src
FIX_PATCHES := $(sort $(wildcard eco/1.4/*.patch))

.PHONY: fix-src

$(FIX_DIR)/src.key: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/flow/stamp.py $@ $(ECO_PATCHES) $(FIX_PATCHES) $(ECO_TREE_FILES)

# every patch must apply without offset or fuzz
$(FIX_SRC)/applied: $(FIX_DIR)/src.key $(ECO_SRC)/applied
	rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_TREES)) $(FIX_SRC)/
	for patch in $(FIX_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(FIX_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch < $$patch > $(FIX_DIR)/patch.log 2>&1 \
			|| { cat $(FIX_DIR)/patch.log; exit 1; }; \
		! grep -E 'offset|fuzz|Reversed' $(FIX_DIR)/patch.log || exit 1; \
	done
	touch $@

fix-src: $(FIX_SRC)/applied

$(FIX_DIR)/%.f: $(FIX_SRC)/applied
	sed -e 's|^\(\s*\)\(rtl/\)|\1$(FIX_SRC)/\2|' $(FIX_SRC)/rtl/$*.f > $@

CLEAN_DIRS += $(FIX_DIR)

# the mended model's tests, and its cases generated again must equal the patched ones
.PHONY: model-test-fix
model-test-fix: $(FIX_SRC)/applied
	cd $(FIX_SRC) && $(PYTHON) model/test_model.py -v
	rm -rf $(FIX_DIR)/cases_committed && cp -r $(FIX_SRC)/tests/cases $(FIX_DIR)/cases_committed
	cd $(FIX_SRC) && $(PYTHON) model/gen_cases.py
	diff -r $(FIX_DIR)/cases_committed $(FIX_SRC)/tests/cases

# registers whose next state the change alters, one pattern a line, a file a level
fix_registers = $(shell sed -e '/^\s*\#/d' -e '/^\s*$$/d' -e "s/.*/'&'/" eco/1.4/$(1).registers)

# the tile, from the routed 1.3 tile
FIX_TILE := build/lane_tile_fix
FIX_KEYS := $(FIX_TILE)/keys
FIX_LOGS := $(FIX_TILE)/logs
FIX_REPORTS := $(FIX_TILE)/reports
FIX_TILE_NETLIST := $(FIX_TILE)/synth/lane_tile.v

$(FIX_KEYS)/synth.key: $(FIX_SRC)/applied FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/flow/stamp.py $@ $$(find $(FIX_SRC)/rtl/lane $(FIX_SRC)/rtl/lib -type f | sort) \
		$(FIX_SRC)/rtl/lane_tile.f tools/synth/lane_tile.tcl constraints/lane_tile/flow.sdc flow/common/platform.tcl

$(FIX_TILE_NETLIST): $(FIX_KEYS)/synth.key | $(FIX_DIR)/lane_tile.f
	@mkdir -p $(FIX_LOGS) $(FIX_REPORTS)
	rm -rf $(FIX_TILE)/synth/stages
	$(call synthesize,$(TILE),$(FIX_TILE)/synth,$(FIX_DIR)/lane_tile.f,$(TILE_SDC),$(FIX_LOGS)/synth.log) \
		|| { tail -20 $(FIX_LOGS)/synth.log; exit 1; }
	@$(call synthesis_log_check,$(FIX_LOGS)/synth.log) || { rm -f $@; exit 1; }
	cp $(FIX_TILE)/synth/results.rpt $(FIX_REPORTS)/synth.rpt

$(FIX_KEYS)/edits.key: $(FIX_KEYS)/synth.key $(VT_KEYS)/final.key FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $(filter-out FORCE,$^) scripts/flow/eco_patch.py eco/1.4/lane_tile.registers

$(FIX_TILE)/edits.tcl: $(FIX_KEYS)/edits.key | $(FIX_TILE_NETLIST) $(VT_TILE)/final.odb
	$(PYTHON) scripts/flow/eco_patch.py --old $(VT_TILE)/final.v --new $(FIX_TILE_NETLIST) $(ECO_LEFS) $(ECO_LIBS) \
		$(addprefix --register ,$(call fix_registers,lane_tile)) --tcl $@ --report $(FIX_REPORTS)/patch.rpt

# keep-outs around the top's own shapes over every copy of the tile
FIX_KEEPOUT := $(FIX_TILE)/keepout.tcl

$(FIX_KEEPOUT): build/lane_tile/views/lane_tile.lef $(VT_TILE)/final.gds $(VT_TOP)/final.gds scripts/flow/eco_keepout.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/flow/eco_keepout.py --lef $< --gds $(VT_TILE)/final.gds \
		--top-gds $(VT_TOP)/final.gds --top-cell bert_top --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--macro $(TILE) --layers M2-M6 --tcl $@

FIX_ENV = FLOW_LEVEL=$(TILE) FLOW_SETTINGS=$(TILE_SETTINGS) FLOW_SDC=$(TILE_SDC) FLOW_BUILD=$(FIX_TILE) \
	FLOW_REPORTS=$(FIX_REPORTS) FLOW_THREADS=$(LAYOUT_THREADS) PYTHON=$(PYTHON)

$(FIX_KEYS)/eco.key: $(FIX_KEYS)/edits.key $(FIX_KEEPOUT) FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $< $(FIX_KEEPOUT) flow/$(TILE)/fix.tcl flow/common/eco.tcl flow/$(TILE)/fix_settings.tcl \
		tools/layout/eco_restore.tcl $(FLOW_TOOL_HOOKS) $(TILE_COMMON)

$(FIX_TILE)/eco.odb: $(FIX_KEYS)/eco.key | $(FIX_TILE)/edits.tcl
	$(FIX_ENV) FLOW_IN=$(VT_TILE)/final.odb FLOW_OUT=$@ ECO_EDITS=$(FIX_TILE)/edits.tcl ECO_KEEPOUT=$(FIX_KEEPOUT) \
	$(call layout,flow/$(TILE)/fix.tcl,$(FIX_LOGS)/eco.log) || { rm -f $@; tail -20 $(FIX_LOGS)/eco.log; exit 1; }
	@$(call layout_log_check,$(FIX_LOGS)/eco.log) || { rm -f $@; exit 1; }
	@grep '^eco' $(FIX_LOGS)/eco.log

$(FIX_KEYS)/final.key: $(FIX_KEYS)/eco.key FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $< flow/$(TILE)/finish.tcl flow/common/checks.tcl $(TILE_COMMON)

$(FIX_TILE)/final.odb: $(FIX_KEYS)/final.key | $(FIX_TILE)/eco.odb
	$(FIX_ENV) FLOW_IN=$(FIX_TILE)/eco.odb FLOW_OUT=$@ \
	$(call layout,flow/$(TILE)/finish.tcl,$(FIX_LOGS)/final.log) || { rm -f $@; tail -20 $(FIX_LOGS)/final.log; exit 1; }
	@$(call layout_log_check,$(FIX_LOGS)/final.log) || { rm -f $@; exit 1; }

$(FIX_KEYS)/gds.key: $(FIX_KEYS)/final.key FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $< scripts/flow/gds_merge.py

$(FIX_TILE)/final.gds: $(FIX_KEYS)/gds.key | $(FIX_TILE)/final.odb
	$(KLAYOUT_PYTHON) scripts/flow/gds_merge.py --def $(FIX_TILE)/final.def $(TILE_GDS_INPUTS) --top $(TILE) --out $@ \
		> $(FIX_LOGS)/gds_merge.log 2>&1 || { tail $(FIX_LOGS)/gds_merge.log; rm -f $@; exit 1; }

.PHONY: fix-tile fix-tile-edits
fix-tile-edits: $(FIX_TILE)/edits.tcl
fix-tile: $(FIX_TILE)/final.odb $(FIX_TILE)/final.gds

CLEAN_DIRS += $(FIX_TILE)

# views of the changed tile, each corner in a session of its own
FIX_VIEWS := $(FIX_TILE)/views
FIX_VIEW_SDC := $(FIX_VIEWS)/lane_tile.func.sdc
FIX_VIEW_SPEF := $(FIX_VIEWS)/lane_tile.spef
FIX_ABSTRACT := $(FIX_VIEWS)/lane_tile.carved.lef

$(FIX_KEYS)/views.key: $(FIX_KEYS)/final.key FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $< flow/lane_tile/views.tcl constraints/lane_tile/func.sdc flow/common/platform.tcl flow/common/extract.tcl

$(FIX_VIEW_SDC): $(FIX_KEYS)/views.key
	@mkdir -p $(FIX_VIEWS)
	grep -v '^set_driving_cell' constraints/lane_tile/func.sdc > $@

$(FIX_VIEW_SPEF): $(FIX_KEYS)/views.key | $(FIX_TILE)/final.odb
	@mkdir -p $(FIX_VIEWS)
	EXTRACT_DEF=$(FIX_TILE)/final.def EXTRACT_MACRO_LEFS= EXTRACT_OUT=$@ \
	$(EXTRACTION) flow/common/extract.tcl > $(FIX_LOGS)/views_extract.log 2>&1 || { tail -20 $(FIX_LOGS)/views_extract.log; rm -f $@; exit 1; }
	@! grep -E '^\[ERROR' $(FIX_LOGS)/views_extract.log || { rm -f $@; exit 1; }

$(FIX_VIEWS)/lane_tile_%.lib: $(FIX_KEYS)/views.key | $(FIX_TILE)/final.odb $(FIX_VIEW_SDC) $(FIX_VIEW_SPEF)
	FLOW_LEVEL=lane_tile FLOW_SETTINGS=$(TILE_SETTINGS) FLOW_IN=$(FIX_TILE)/final.odb FLOW_VIEWS=$(FIX_VIEWS) \
	FLOW_VIEW_SDC=$(FIX_VIEW_SDC) FLOW_SPEF=$(FIX_VIEW_SPEF) FLOW_CORNER=$(shell echo $* | tr a-z A-Z) FLOW_THREADS=$(LAYOUT_THREADS) \
	$(call layout,flow/lane_tile/views.tcl,$(FIX_LOGS)/views_$*.log) || { tail -20 $(FIX_LOGS)/views_$*.log; rm -f $@; exit 1; }

$(FIX_VIEWS)/lane_tile.lef $(FIX_VIEWS)/lane_tile.v $(FIX_VIEWS)/lane_tile.sdc: $(FIX_VIEWS)/lane_tile_tt.lib ;

FIX_VIEW_FILES := $(foreach corner,ss tt ff,$(FIX_VIEWS)/lane_tile_$(corner).lib) $(FIX_VIEWS)/lane_tile.lef

# gaps of the released abstract around the top's routes, opened again where the tile draws no metal
$(FIX_ABSTRACT): $(FIX_VIEWS)/lane_tile.lef $(FIX_TILE)/final.gds build/bert_top/final.gds build/lane_tile/views/lane_tile.lef \
		scripts/flow/abstract_carve.py
	$(KLAYOUT_PYTHON) scripts/flow/abstract_carve.py --lef $< --released build/lane_tile/views/lane_tile.lef \
		--gds $(FIX_TILE)/final.gds --top-gds build/bert_top/final.gds \
		--top-cell bert_top --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --macro $(TILE) --layers M2-M6 --out $@ \
		> $(FIX_LOGS)/abstract_carve.log || { cat $(FIX_LOGS)/abstract_carve.log; rm -f $@; exit 1; }
	cat $(FIX_LOGS)/abstract_carve.log

# size, pins and pin shapes of the abstract that the 1.3 top was built with must not change
$(FIX_REPORTS)/abstract.rpt: $(FIX_ABSTRACT) $(VT_ABSTRACT)
	if cmp -s $^; then \
		echo "lane_tile.carved.lef of release 1.4 equals release 1.3's byte for byte" > $@; \
	else \
		diff <(sed '/^  OBS/,/^  END *$$/d' $<) <(sed '/^  OBS/,/^  END *$$/d' $(word 2,$^)) \
			|| { echo "lane_tile.carved.lef of release 1.4 differs from release 1.3's outside its obstructions"; exit 1; }; \
		echo "lane_tile.carved.lef of release 1.4 differs from release 1.3's in its obstructions only" \
			"($$(diff $^ | grep -c '^[<>]') lines differ); size, pins and pin shapes are equal" > $@; \
	fi
	cat $@

.PHONY: fix-tile-views
fix-tile-views: $(FIX_VIEW_FILES) $(FIX_ABSTRACT) $(FIX_REPORTS)/abstract.rpt

# the changed tile against the patched RTL
FIX_EQUIV_NETLIST := $(FIX_TILE)/final.v
FIX_EQUIV_FILELIST := $(FIX_DIR)/lane_tile.f
FIX_EQUIV_HINTS :=
FIX_EQUIV_DIR := $(FIX_TILE)/equiv
FIX_EQUIV_REPORT := $(FIX_REPORTS)/equiv.rpt
FIX_EQUIV_AFTER := $(FIX_TILE)/final.odb

$(eval $(call netlist_equivalence,fix-equiv,FIX_EQUIV))

# the top, from the routed 1.3 top with the changed tile's views
FIX_TOP := build/bert_top_fix
FIX_TOP_KEYS := $(FIX_TOP)/keys
FIX_TOP_LOGS := $(FIX_TOP)/logs
FIX_TOP_REPORTS := $(FIX_TOP)/reports
FIX_TOP_NETLIST := $(FIX_TOP)/synth/bert_top.v

# the tile is a black box here, so the 1.3 tile's timing view serves, and the top need not wait for the tile
# keys name the keys of the stages that they read, since in a clean build those stages' files do
# not exist yet when the keys are written
$(FIX_TOP_KEYS)/synth.key: $(FIX_SRC)/applied $(VT_KEYS)/views.key FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/flow/stamp.py $@ $$(find $(FIX_SRC)/rtl/top $(FIX_SRC)/rtl/lib -type f | sort) $(FIX_SRC)/rtl/bert_top.f \
		tools/synth/bert_top.tcl $(TOP_SDC_SOURCES) $(VT_KEYS)/views.key $(TOP_SRAM_LIB)

$(FIX_TOP_NETLIST): $(FIX_TOP_KEYS)/synth.key | $(FIX_DIR)/bert_top.f $(VT_VIEWS)/lane_tile_ss.lib
	@mkdir -p $(FIX_TOP_LOGS) $(FIX_TOP_REPORTS) $(@D)
	SYNTH_LIBS="$(TOP_SYNTH_LIBS)" SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_MACRO_LIBS="$(VT_VIEWS)/lane_tile_ss.lib $(TOP_SRAM_LIB)" \
	$(call synthesize,bert_top,$(FIX_TOP)/synth,$(FIX_DIR)/bert_top.f,$(TOP_SDC),$(FIX_TOP_LOGS)/synth.log) \
		|| { tail -20 $(FIX_TOP_LOGS)/synth.log; rm -f $@; exit 1; }
	@$(call synthesis_log_check,$(FIX_TOP_LOGS)/synth.log) || { rm -f $@; exit 1; }
	cp $(FIX_TOP)/synth/results.rpt $(FIX_TOP_REPORTS)/synth.rpt

$(FIX_TOP_NETLIST): SYNTHESIS_THREADS = $(TOP_THREADS)

FIX_TOP_LEFS = $(ECO_LEFS) --lef $(VT_VIEWS)/lane_tile.lef --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

$(FIX_TOP_KEYS)/edits.key: $(FIX_TOP_KEYS)/synth.key $(VT_TOP)/keys/flow.key FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $(filter-out FORCE,$^) scripts/flow/eco_patch.py eco/1.4/bert_top.registers

$(FIX_TOP)/edits.tcl: $(FIX_TOP_KEYS)/edits.key | $(FIX_TOP_NETLIST) $(VT_TOP)/final.v
	$(PYTHON) scripts/flow/eco_patch.py --old $(VT_TOP)/final.v --new $(FIX_TOP_NETLIST) $(FIX_TOP_LEFS) $(ECO_LIBS) \
		$(addprefix --register ,$(call fix_registers,bert_top)) --tcl $@ --report $(FIX_TOP_REPORTS)/patch.rpt

FIX_TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEVEL=bert_top FLOW_SETTINGS=flow/bert_top/settings.tcl \
	FLOW_THREADS=$(TOP_THREADS) FLOW_REPORTS=$(FIX_TOP_REPORTS) FLOW_SDC=$(TOP_SDC) \
	TILE_LEF=$(FIX_ABSTRACT) TILE_LIB_SS=$(FIX_VIEWS)/lane_tile_ss.lib TILE_LIB_FF=$(FIX_VIEWS)/lane_tile_ff.lib

$(FIX_TOP_KEYS)/eco.key: $(FIX_TOP_KEYS)/edits.key $(FIX_KEYS)/views.key $(TOP_DIR)/final.key FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $(filter-out FORCE,$^) scripts/flow/abstract_carve.py flow/bert_top/fix.tcl \
		flow/bert_top/fix_settings.tcl flow/common/eco.tcl tools/layout/eco_restore.tcl $(TOP_FLOW_SOURCES)

$(FIX_TOP)/eco.odb: $(FIX_TOP_KEYS)/eco.key | $(FIX_TOP)/edits.tcl $(FIX_VIEW_FILES) $(FIX_ABSTRACT)
	$(FIX_TOP_ENV) FLOW_IN=$(VT_TOP)/flow.odb FLOW_OUT=$@ ECO_EDITS=$(FIX_TOP)/edits.tcl \
	$(call layout,flow/bert_top/fix.tcl,$(FIX_TOP_LOGS)/eco.log) || { rm -f $@; tail -20 $(FIX_TOP_LOGS)/eco.log; exit 1; }
	@$(call layout_log_check,$(FIX_TOP_LOGS)/eco.log) || { rm -f $@; exit 1; }
	@grep '^eco' $(FIX_TOP_LOGS)/eco.log

$(FIX_TOP_KEYS)/final.key: $(FIX_TOP_KEYS)/eco.key FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $< flow/bert_top/final.tcl flow/bert_top/tile_offset.tcl flow/common/checks.tcl

$(FIX_TOP)/final.odb: $(FIX_TOP_KEYS)/final.key | $(FIX_TOP)/eco.odb
	$(FIX_TOP_ENV) FLOW_IN=$(FIX_TOP)/eco.odb FLOW_OUT=$@ \
	$(call layout,flow/bert_top/final.tcl,$(FIX_TOP_LOGS)/final.log) || { rm -f $@; tail -20 $(FIX_TOP_LOGS)/final.log; exit 1; }
	@$(call layout_log_check,$(FIX_TOP_LOGS)/final.log) || { rm -f $@; exit 1; }
	@tail -n 40 $(FIX_TOP_LOGS)/final.log | grep '^final ' || true

FIX_TOP_GDS_INPUTS = --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	--lef $(abspath $(FIX_ABSTRACT)) --gds $(abspath $(FIX_TILE)/final.gds) --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	--allow-empty fakeram_256x64

$(FIX_TOP)/final.gds: $(FIX_TOP)/final.odb $(FIX_TILE)/final.gds $(FIX_ABSTRACT) scripts/flow/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/flow/gds_merge.py --def $(FIX_TOP)/final.def $(FIX_TOP_GDS_INPUTS) --top bert_top --out $@ \
		> $(FIX_TOP_LOGS)/gds_merge.log 2>&1 || { tail $(FIX_TOP_LOGS)/gds_merge.log; rm -f $@; exit 1; }

.PHONY: fix-top fix-top-edits fix
fix-top-edits: $(FIX_TOP)/edits.tcl
fix-top: $(FIX_TOP)/final.odb $(FIX_TOP)/final.gds
fix: fix-tile fix-top

CLEAN_DIRS += $(FIX_TOP)

# shapes that the change adds to the tile against the top's shapes over each copy, and the same
# with one of the top's shapes drawn into the tile, which must fail
FIX_CLEARANCE := $(KLAYOUT_PYTHON) scripts/checks/tile_clearance.py --old $(VT_TILE)/final.gds \
	--new $(FIX_TILE)/final.gds --top $(FIX_TOP)/final.gds --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--tile lane_tile --top-cell bert_top

.PHONY: fix-clearance fix-clearance-fault
fix-clearance: $(FIX_TOP)/final.gds
	@mkdir -p $(FIX_REPORTS)
	$(FIX_CLEARANCE) > $(FIX_REPORTS)/clearance.rpt; status=$$?; cat $(FIX_REPORTS)/clearance.rpt; exit $$status

fix-clearance-fault: $(FIX_TOP)/final.gds
	@mkdir -p $(FIX_REPORTS)
	! $(FIX_CLEARANCE) --plant M6 > $(FIX_REPORTS)/clearance_fault.rpt
	grep -q '^TILE CLEARANCE FAIL' $(FIX_REPORTS)/clearance_fault.rpt
	@tail -n 1 $(FIX_REPORTS)/clearance_fault.rpt

# sign-off of release 1.4; [frozen] starts from the 1.3 layouts as sign-off exports them
FIX_TILE_SIGNOFF_RUN := build/signoff/lane_tile_fix
FIX_TOP_SIGNOFF_RUN := build/signoff/bert_top_fix

.PHONY: fix-tile-signoff fix-top-signoff fix-checks fix-handoff-sims fix-signoff-checks

fix-tile-signoff: fix-tile fix-tile-views fix-equiv scan-tile-frozen-start
	$(SIGNOFF) run signoff/lane_tile_fix.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(FIX_TILE_SIGNOFF_RUN)

fix-top-signoff: fix-tile-signoff fix-top scan-top-frozen-start
	$(SIGNOFF) run signoff/bert_top_fix.toml -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(FIX_TOP_SIGNOFF_RUN)

# the project's own checks and hand-off simulations on the 1.4 runs, against the patched RTL
FIX_CHECK_VARS = CHECK_DIR=build/checks_fix HANDOFF_DIR=build/handoff_fix CHECK_RTL_STEPS= \
	TILE_SIGNOFF_RUN=$(FIX_TILE_SIGNOFF_RUN) TOP_SIGNOFF_RUN=$(FIX_TOP_SIGNOFF_RUN) \
	CHECK_TILE_VIEWS=$(FIX_VIEWS) CHECK_TILE_ABSTRACT=$(FIX_ABSTRACT) TILE_MODEL_SCRATCH=build/tile_model_fix \
	CHECK_TILE_RTL="$(call design_files,designs/lane_tile_fix.json)" CHECK_TOP_RTL="$(call design_files,designs/bert_top_fix.json)" \
	CAPTURE_TILE_RTL="$(call design_files,designs/lane_tile_fix.json)" CAPTURE_TOP_RTL="$(call design_files,designs/bert_top_fix.json)" \
	FLAT_MODES="func bist shift capture" TILE_MODEL_MODES="func bist shift"

fix-checks: fix-clearance fix-clearance-fault $(TOP_BUMPS) | $(FIX_SRC)/applied
	$(MAKE) checks $(FIX_CHECK_VARS)

fix-handoff-sims: | $(FIX_SRC)/applied
	$(MAKE) handoff-sims sim-capture-netlist sim-capture-fault $(FIX_CHECK_VARS)

fix-signoff-checks: fix-top-signoff
	$(MAKE) fix-checks
	$(MAKE) fix-handoff-sims

SIGNOFF_TARGETS := $(filter-out eco-top-drc-seeds signoff-views,$(SIGNOFF_TARGETS)) fix-top-signoff fix-signoff-checks \
	eco-top-drc-seeds signoff-views
CLEAN_DIRS += build/checks_fix build/handoff_fix build/tile_model_fix

# hand-off set of release 1.4: both levels' own views, each mode's constraints with the capture mode
FIX_HANDOFF := build/views_1.4
FIX_HANDOFF_TILE := $(FIX_HANDOFF)/lane_tile
FIX_HANDOFF_TOP := $(FIX_HANDOFF)/bert_top
FIX_HANDOFF_TOP_LEFS = $(abspath $(FIX_ABSTRACT)) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
FIX_HANDOFF_TOP_LIBS = $(abspath $(FIX_VIEWS)/lane_tile_ss.lib) $(TOP_SRAM_LIB)

FIX_HANDOFF_TILE_FILES := $(addprefix $(FIX_HANDOFF_TILE)/lane_tile.,lef gds v) \
	$(foreach corner,$(HANDOFF_CORNERS),$(FIX_HANDOFF_TILE)/lane_tile_$(corner).lib $(FIX_HANDOFF_TILE)/lane_tile_$(corner).spef) \
	$(foreach mode,$(SCAN_TILE_MODES),$(FIX_HANDOFF_TILE)/lane_tile.$(mode).sdc)

$(FIX_HANDOFF_TILE)/lane_tile.lef: $(FIX_ABSTRACT) $(FIX_REPORTS)/abstract.rpt
	@mkdir -p $(@D)
	cp $< $@
$(FIX_HANDOFF_TILE)/lane_tile_%.lib: $(FIX_VIEWS)/lane_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(FIX_HANDOFF_TILE)/lane_tile.gds: $(FIX_TILE)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(FIX_HANDOFF_TILE)/lane_tile.v: $(FIX_TILE)/final.odb
	@mkdir -p $(@D)
	cp $(FIX_TILE)/final.v $@
$(FIX_HANDOFF_TILE)/lane_tile_%.spef: $(FIX_VIEW_SPEF)
	@mkdir -p $(@D)
	cp $< $@

$(FIX_HANDOFF_TILE)/lane_tile.%.sdc: constraints/lane_tile/%.sdc $(FIX_VIEW_SPEF) flow/common/handoff_sdc.tcl
	@mkdir -p $(@D)
	FLOW_THREADS=$(LAYOUT_THREADS) FLOW_IN=$(FIX_TILE)/final.odb HANDOFF_MACRO_LEFS= HANDOFF_MACRO_LIBS= \
	HANDOFF_SPEF=$(FIX_VIEW_SPEF) HANDOFF_MODE=$* HANDOFF_SDC=$< HANDOFF_OUT=$@ \
	$(call layout,flow/common/handoff_sdc.tcl,$(FIX_LOGS)/handoff_sdc_$*.log) || { tail -20 $(FIX_LOGS)/handoff_sdc_$*.log; rm -f $@; exit 1; }
	@$(call layout_log_check,$(FIX_LOGS)/handoff_sdc_$*.log) || { rm -f $@; exit 1; }

FIX_HANDOFF_TOP_FILES := $(addprefix $(FIX_HANDOFF_TOP)/bert_top.,odb def v gds) \
	$(foreach corner,$(HANDOFF_CORNERS),$(FIX_HANDOFF_TOP)/bert_top_$(corner).spef) \
	$(foreach mode,$(SCAN_TOP_MODES),$(FIX_HANDOFF_TOP)/bert_top.$(mode).sdc)

$(FIX_HANDOFF_TOP)/bert_top.odb $(FIX_HANDOFF_TOP)/bert_top.def $(FIX_HANDOFF_TOP)/bert_top.v: $(FIX_HANDOFF_TOP)/bert_top.%: $(FIX_TOP)/final.odb
	@mkdir -p $(@D)
	cp $(FIX_TOP)/final.$* $@
$(FIX_HANDOFF_TOP)/bert_top.gds: $(FIX_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(FIX_HANDOFF_TOP)/bert_top.spef: $(FIX_TOP)/final.odb $(FIX_ABSTRACT) flow/common/extract.tcl
	@mkdir -p $(@D) $(FIX_TOP_LOGS)
	EXTRACT_DEF=$(FIX_TOP)/final.def EXTRACT_MACRO_LEFS="$(FIX_HANDOFF_TOP_LEFS)" EXTRACT_OUT=$@ \
	$(EXTRACTION) flow/common/extract.tcl > $(FIX_TOP_LOGS)/handoff_extract.log 2>&1 || { tail -20 $(FIX_TOP_LOGS)/handoff_extract.log; rm -f $@; exit 1; }
	@! grep -E '^\[ERROR' $(FIX_TOP_LOGS)/handoff_extract.log || { rm -f $@; exit 1; }
$(FIX_HANDOFF_TOP)/bert_top_%.spef: $(FIX_HANDOFF_TOP)/bert_top.spef
	cp $< $@

$(FIX_HANDOFF_TOP)/bert_top.%.sdc: constraints/bert_top/%.sdc $(FIX_HANDOFF_TOP)/bert_top.spef $(FIX_VIEW_FILES) flow/common/handoff_sdc.tcl
	FLOW_THREADS=$(TOP_THREADS) FLOW_IN=$(FIX_TOP)/final.odb HANDOFF_MACRO_LEFS="$(FIX_HANDOFF_TOP_LEFS)" \
	HANDOFF_MACRO_LIBS="$(FIX_HANDOFF_TOP_LIBS)" HANDOFF_SPEF=$(FIX_HANDOFF_TOP)/bert_top.spef HANDOFF_MODE=$* HANDOFF_SDC=$< HANDOFF_OUT=$@ \
	$(call layout,flow/common/handoff_sdc.tcl,$(FIX_TOP_LOGS)/handoff_sdc_$*.log) || { tail -20 $(FIX_TOP_LOGS)/handoff_sdc_$*.log; rm -f $@; exit 1; }
	@$(call layout_log_check,$(FIX_TOP_LOGS)/handoff_sdc_$*.log) || { rm -f $@; exit 1; }

.PHONY: fix-handoff
fix-handoff: $(FIX_HANDOFF_TILE_FILES) $(FIX_HANDOFF_TOP_FILES)
	cd $(FIX_HANDOFF_TILE) && sha256sum $(notdir $(FIX_HANDOFF_TILE_FILES)) > MANIFEST
	cd $(FIX_HANDOFF_TOP) && sha256sum $(notdir $(FIX_HANDOFF_TOP_FILES)) > MANIFEST
	cp $(FIX_REPORTS)/abstract.rpt $(FIX_HANDOFF)/abstract.rpt

VIEW_TARGETS += fix-handoff
CLEAN_DIRS += $(FIX_HANDOFF)

# the views of every release wait for release 1.4's runs and checks too
signoff-views: fix-signoff-checks
