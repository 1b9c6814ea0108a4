# release 1.2: threshold recovery on the routed 1.1 databases; cells change master only, so no cell
# moves and no wire changes
VT_TILE := build/lane_tile_vt
VT_KEYS := $(VT_TILE)/keys
VT_LOGS := $(VT_TILE)/logs
VT_REPORTS := $(VT_TILE)/reports
VT_TILE_SETTINGS := flow/lane_tile/vt_settings.tcl
VT_SOURCES := flow/common/vt_swap.tcl tools/layout/cones.tcl flow/common/platform.tcl flow/common/stage.tcl
VT_CELL_LEFS = $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# each pair of masters that a session swapped must have the same size, pins and pin shapes
# $(call vt_pairs_check,PAIRS,REPORT,DATABASE)
vt_pairs_check = $(PYTHON) scripts/flow/vt_pairs.py $(VT_CELL_LEFS) --pairs $(1) > $(2) \
	|| { cat $(2); rm -f $(3); exit 1; }; tail -n 1 $(2)

VT_TILE_ENV = FLOW_LEVEL=$(TILE) FLOW_SETTINGS=$(TILE_SETTINGS) FLOW_VT_SETTINGS=$(VT_TILE_SETTINGS) \
	FLOW_BUILD=$(VT_TILE) FLOW_REPORTS=$(VT_REPORTS) FLOW_THREADS=$(LAYOUT_THREADS) FLOW_SPEF=$(ECO_VIEW_SPEF)

# the functional mode swaps, at SS for setup and FF for hold; shift mode and then the flow's constraints,
# which time scan_en, swap the cells that only they time and take back what they must
$(VT_KEYS)/func.key: $(ECO_KEYS)/views.key FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/flow/stamp.py $@ $< flow/lane_tile/vt_swap.tcl $(VT_TILE_SETTINGS) $(VT_SOURCES) \
		constraints/lane_tile/func.sdc scripts/flow/vt_pairs.py

$(VT_TILE)/func.odb: $(VT_KEYS)/func.key | $(ECO_TILE)/final.odb $(ECO_VIEW_SPEF)
	@mkdir -p $(VT_LOGS) $(VT_REPORTS)
	$(VT_TILE_ENV) FLOW_MODE=func FLOW_SDC=constraints/lane_tile/func.sdc FLOW_IN=$(ECO_TILE)/final.odb FLOW_OUT=$@ \
	$(call layout,flow/lane_tile/vt_swap.tcl,$(VT_LOGS)/func.log) || { rm -f $@; tail -20 $(VT_LOGS)/func.log; exit 1; }
	@$(call layout_log_check,$(VT_LOGS)/func.log) || { rm -f $@; exit 1; }
	@grep '^vt' $(VT_LOGS)/func.log
	@$(call vt_pairs_check,$(VT_TILE)/func.pairs,$(VT_REPORTS)/func.pairs.rpt,$@)

$(VT_KEYS)/shift.key: $(VT_KEYS)/func.key FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $< constraints/lane_tile/shift.sdc

$(VT_TILE)/shift.odb: $(VT_KEYS)/shift.key | $(VT_TILE)/func.odb
	$(VT_TILE_ENV) FLOW_MODE=shift FLOW_VT_SWAPS=$(VT_TILE)/func.swaps.tcl FLOW_SDC=constraints/lane_tile/shift.sdc \
	FLOW_IN=$(VT_TILE)/func.odb FLOW_OUT=$@ \
	$(call layout,flow/lane_tile/vt_swap.tcl,$(VT_LOGS)/shift.log) || { rm -f $@; tail -20 $(VT_LOGS)/shift.log; exit 1; }
	@$(call layout_log_check,$(VT_LOGS)/shift.log) || { rm -f $@; exit 1; }
	@grep '^vt' $(VT_LOGS)/shift.log
	@$(call vt_pairs_check,$(VT_TILE)/shift.pairs,$(VT_REPORTS)/shift.pairs.rpt,$@)

$(VT_KEYS)/final.key: $(VT_KEYS)/shift.key FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $< $(TILE_SDC)

$(VT_TILE)/final.odb: $(VT_KEYS)/final.key | $(VT_TILE)/shift.odb
	$(VT_TILE_ENV) FLOW_MODE=flow FLOW_VT_SWAPS=$(VT_TILE)/shift.swaps.tcl FLOW_SDC=$(TILE_SDC) \
	FLOW_IN=$(VT_TILE)/shift.odb FLOW_OUT=$@ \
	$(call layout,flow/lane_tile/vt_swap.tcl,$(VT_LOGS)/final.log) || { rm -f $@; tail -20 $(VT_LOGS)/final.log; exit 1; }
	@$(call layout_log_check,$(VT_LOGS)/final.log) || { rm -f $@; exit 1; }
	@grep '^vt' $(VT_LOGS)/final.log
	@$(call vt_pairs_check,$(VT_TILE)/final.pairs,$(VT_REPORTS)/pairs.rpt,$@)

# the same check with one pin shape of a master in use moved must fail
.PHONY: vt-pairs-fault
vt-pairs-fault: | $(VT_TILE)/final.odb
	! $(PYTHON) scripts/flow/vt_pairs.py $(VT_CELL_LEFS) --pairs $(VT_TILE)/final.pairs \
		--plant $$(awk 'NR == 1 { print $$2 }' $(VT_TILE)/final.pairs) > $(VT_REPORTS)/pairs_fault.rpt
	grep -q '^VT PAIRS FAIL' $(VT_REPORTS)/pairs_fault.rpt
	@grep '^planted\|^VT PAIRS' $(VT_REPORTS)/pairs_fault.rpt

$(VT_KEYS)/gds.key: $(VT_KEYS)/final.key FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $< scripts/flow/gds_merge.py

$(VT_TILE)/final.gds: $(VT_KEYS)/gds.key | $(VT_TILE)/final.odb
	$(KLAYOUT_PYTHON) scripts/flow/gds_merge.py --def $(VT_TILE)/final.def $(TILE_GDS_INPUTS) --top $(TILE) --out $@ \
		> $(VT_LOGS)/gds_merge.log 2>&1 || { tail $(VT_LOGS)/gds_merge.log; rm -f $@; exit 1; }

.PHONY: vt vt-tile
vt-tile: $(VT_TILE)/final.odb $(VT_TILE)/final.gds
vt: vt-tile vt-top

CLEAN_DIRS += $(VT_TILE)

# views, each corner in a session of its own, as for the releases before
VT_VIEWS := $(VT_TILE)/views
VT_VIEW_SDC := $(VT_VIEWS)/lane_tile.func.sdc
VT_VIEW_SPEF := $(VT_VIEWS)/lane_tile.spef
VT_ABSTRACT := $(VT_VIEWS)/lane_tile.carved.lef

$(VT_KEYS)/views.key: $(VT_KEYS)/final.key FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $< flow/lane_tile/views.tcl constraints/lane_tile/func.sdc flow/common/platform.tcl flow/common/extract.tcl

$(VT_VIEW_SDC): $(VT_KEYS)/views.key
	@mkdir -p $(VT_VIEWS)
	grep -v '^set_driving_cell' constraints/lane_tile/func.sdc > $@

$(VT_VIEW_SPEF): $(VT_KEYS)/views.key | $(VT_TILE)/final.odb
	@mkdir -p $(VT_VIEWS)
	EXTRACT_DEF=$(VT_TILE)/final.def EXTRACT_MACRO_LEFS= EXTRACT_OUT=$@ \
	$(EXTRACTION) flow/common/extract.tcl > $(VT_LOGS)/views_extract.log 2>&1 || { tail -20 $(VT_LOGS)/views_extract.log; rm -f $@; exit 1; }
	@! grep -E '^\[ERROR' $(VT_LOGS)/views_extract.log || { rm -f $@; exit 1; }

$(VT_VIEWS)/lane_tile_%.lib: $(VT_KEYS)/views.key | $(VT_TILE)/final.odb $(VT_VIEW_SDC) $(VT_VIEW_SPEF)
	FLOW_LEVEL=lane_tile FLOW_SETTINGS=$(TILE_SETTINGS) FLOW_IN=$(VT_TILE)/final.odb FLOW_VIEWS=$(VT_VIEWS) \
	FLOW_VIEW_SDC=$(VT_VIEW_SDC) FLOW_SPEF=$(VT_VIEW_SPEF) FLOW_CORNER=$(shell echo $* | tr a-z A-Z) FLOW_THREADS=$(LAYOUT_THREADS) \
	$(call layout,flow/lane_tile/views.tcl,$(VT_LOGS)/views_$*.log) || { tail -20 $(VT_LOGS)/views_$*.log; rm -f $@; exit 1; }

$(VT_VIEWS)/lane_tile.lef $(VT_VIEWS)/lane_tile.v $(VT_VIEWS)/lane_tile.sdc: $(VT_VIEWS)/lane_tile_tt.lib ;

VT_VIEW_FILES := $(foreach corner,ss tt ff,$(VT_VIEWS)/lane_tile_$(corner).lib) $(VT_VIEWS)/lane_tile.lef

$(VT_ABSTRACT): $(VT_VIEWS)/lane_tile.lef $(VT_TILE)/final.gds build/bert_top/final.gds build/lane_tile/views/lane_tile.lef \
		scripts/flow/abstract_carve.py
	$(KLAYOUT_PYTHON) scripts/flow/abstract_carve.py --lef $< --released build/lane_tile/views/lane_tile.lef \
		--gds $(VT_TILE)/final.gds --top-gds build/bert_top/final.gds \
		--top-cell bert_top --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --macro $(TILE) --layers M2-M6 --out $@ \
		> $(VT_LOGS)/abstract_carve.log || { cat $(VT_LOGS)/abstract_carve.log; rm -f $@; exit 1; }
	cat $(VT_LOGS)/abstract_carve.log

# no metal changed: the abstracts and the parasitics against release 1.1's, and the 1.1 abstract against
# 1.0's, whose obstructions the change order altered, which must be found
VT_METAL_COMPARE = $(PYTHON) scripts/flow/metal_compare.py

$(VT_REPORTS)/metal.rpt: $(VT_ABSTRACT) $(VT_VIEW_SPEF) $(ECO_ABSTRACT) $(ECO_VIEWS)/lane_tile.lef $(ECO_VIEW_SPEF) \
		scripts/flow/metal_compare.py
	{ $(VT_METAL_COMPARE) lef $(VT_VIEWS)/lane_tile.lef $(ECO_VIEWS)/lane_tile.lef && \
		$(VT_METAL_COMPARE) lef $(VT_ABSTRACT) $(ECO_ABSTRACT) && \
		$(VT_METAL_COMPARE) spef $(VT_VIEW_SPEF) $(ECO_VIEW_SPEF); } > $@ || { cat $@; rm -f $@; exit 1; }
	cat $@
	! $(VT_METAL_COMPARE) lef $(ECO_ABSTRACT) build/lane_tile/views/lane_tile.lef > $(VT_REPORTS)/metal_fault.rpt
	grep -q '^DIFFERS' $(VT_REPORTS)/metal_fault.rpt && cat $(VT_REPORTS)/metal_fault.rpt

.PHONY: vt-views
vt-views: $(VT_VIEW_FILES) $(VT_ABSTRACT) $(VT_REPORTS)/metal.rpt

# the top of release 1.1 (release 1.0's own layout) with the 1.2 tile; its own cells by the same rules
VT_TOP := build/bert_top_vt
VT_TOP_SETTINGS := flow/bert_top/vt_settings.tcl
VT_TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEVEL=bert_top FLOW_SETTINGS=flow/bert_top/settings.tcl \
	FLOW_VT_SETTINGS=$(VT_TOP_SETTINGS) FLOW_THREADS=$(TOP_THREADS) FLOW_REPORTS=$(VT_TOP)/reports \
	FLOW_SPEF=$(TOP_DIR)/final.spef TILE_LEF=$(VT_VIEWS)/lane_tile.lef TILE_LIB_SS=$(VT_VIEWS)/lane_tile_ss.lib \
	TILE_LIB_FF=$(VT_VIEWS)/lane_tile_ff.lib
VT_TOP_SOURCES := flow/bert_top/vt_swap.tcl flow/bert_top/views.tcl flow/bert_top/settings.tcl $(VT_TOP_SETTINGS) \
	$(VT_SOURCES) $(FLOW_TOOL_HOOKS) scripts/flow/vt_pairs.py constraints/bert_top/func.sdc

# $(call vt_top_session,MODE,INPUT,INPUT_KEY,SWAPS,SDC) writes build/bert_top_vt/MODE.odb
define vt_top_session
$(VT_TOP)/keys/$(1).key: $(VT_KEYS)/views.key $(3) FORCE
	@mkdir -p $$(@D)
	@$$(PYTHON) scripts/flow/stamp.py $$@ $$(filter-out FORCE,$$^) $(VT_TOP_SOURCES) $(5)

$(VT_TOP)/$(1).odb: $(VT_TOP)/keys/$(1).key | $(2) $(VT_VIEW_FILES)
	@mkdir -p $(VT_TOP)/logs $(VT_TOP)/reports
	$$(VT_TOP_ENV) FLOW_MODE=$(1) $(if $(4),FLOW_VT_SWAPS=$(4)) FLOW_SDC=$(5) \
	FLOW_IN=$(2) FLOW_OUT=$$@ $$(call layout,flow/bert_top/vt_swap.tcl,$(VT_TOP)/logs/$(1).log) \
		|| { rm -f $$@; tail -20 $(VT_TOP)/logs/$(1).log; exit 1; }
	@$$(call layout_log_check,$(VT_TOP)/logs/$(1).log) || { rm -f $$@; exit 1; }
	@grep '^vt' $(VT_TOP)/logs/$(1).log
	@$$(call vt_pairs_check,$(VT_TOP)/$(1).pairs,$(VT_TOP)/reports/$(1).pairs.rpt,$$@)
endef

$(eval $(call vt_top_session,func,$(TOP_DIR)/final.odb,$(TOP_DIR)/final.key,,constraints/bert_top/func.sdc))
$(eval $(call vt_top_session,bist,$(VT_TOP)/func.odb,$(VT_TOP)/keys/func.key,$(VT_TOP)/func.swaps.tcl,constraints/bert_top/bist.sdc))
$(eval $(call vt_top_session,shift,$(VT_TOP)/bist.odb,$(VT_TOP)/keys/bist.key,$(VT_TOP)/bist.swaps.tcl,constraints/bert_top/shift.sdc))
$(eval $(call vt_top_session,flow,$(VT_TOP)/shift.odb,$(VT_TOP)/keys/shift.key,$(VT_TOP)/shift.swaps.tcl,$(TOP_SDC)))

$(VT_TOP)/final.def $(VT_TOP)/final.v: $(VT_TOP)/final.%: $(VT_TOP)/flow.odb
	cp $(VT_TOP)/flow.$* $@

VT_TOP_GDS_INPUTS = --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	--lef $(abspath $(VT_ABSTRACT)) --gds $(abspath $(VT_TILE)/final.gds) --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	--allow-empty fakeram_256x64

$(VT_TOP)/final.gds: $(VT_TOP)/final.def $(VT_TILE)/final.gds $(VT_ABSTRACT) scripts/flow/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/flow/gds_merge.py --def $(VT_TOP)/final.def $(VT_TOP_GDS_INPUTS) --top bert_top --out $@ \
		> $(VT_TOP)/logs/gds_merge.log 2>&1 || { tail $(VT_TOP)/logs/gds_merge.log; rm -f $@; exit 1; }

.PHONY: vt-top
vt-top: $(VT_TOP)/final.def $(VT_TOP)/final.v $(VT_TOP)/final.gds

CLEAN_DIRS += $(VT_TOP)

# the 1.2 tile against the 1.1 RTL
VT_EQUIV_NETLIST ?= $(VT_TILE)/final.v
VT_EQUIV_FILELIST ?= $(ECO_FILELIST)
VT_EQUIV_HINTS :=
VT_EQUIV_DIR ?= $(VT_TILE)/equiv
VT_EQUIV_REPORT ?= $(VT_REPORTS)/equiv.rpt
VT_EQUIV_AFTER ?= $(VT_TILE)/final.odb

$(eval $(call netlist_equivalence,vt-equiv,VT_EQUIV))

# leakage at SS (0.63 V, 100 C) of both levels' own cells, 1.1 against 1.2, and 1.1 against itself,
# which must fail
VT_LEAKAGE := $(VT_REPORTS)/leakage_ss.rpt
vt_leakage = FLOW_THREADS=$(LAYOUT_THREADS) LEAKAGE_DB=$(1) LEAKAGE_SPEF=$(2) LEAKAGE_SDC=$(3) LEAKAGE_MACRO_LEFS="$(4)" \
	LEAKAGE_MACRO_LIBS="$(5)" $(call layout,scripts/checks/leakage.tcl,$(6)) || { tail -20 $(6); exit 1; }

$(VT_LEAKAGE): $(VT_TOP)/final.def $(VT_VIEW_SPEF) scripts/checks/leakage.tcl scripts/checks/leakage_compare.py
	@mkdir -p $(VT_REPORTS)
	$(call vt_leakage,$(ECO_TILE)/final.odb,$(ECO_VIEW_SPEF),constraints/lane_tile/func.sdc,,,$(VT_LOGS)/leakage_tile_1.1.log)
	$(call vt_leakage,$(VT_TILE)/final.odb,$(VT_VIEW_SPEF),constraints/lane_tile/func.sdc,,,$(VT_LOGS)/leakage_tile_1.2.log)
	$(call vt_leakage,$(TOP_DIR)/final.odb,$(TOP_DIR)/final.spef,constraints/bert_top/func.sdc,\
		$(ECO_ABSTRACT) $(PLATFORM_DIR)/lef/fakeram_256x64.lef,$(ECO_VIEWS)/lane_tile_ss.lib $(TOP_SRAM_LIB),$(VT_LOGS)/leakage_top_1.1.log)
	$(call vt_leakage,$(VT_TOP)/flow.odb,$(TOP_DIR)/final.spef,constraints/bert_top/func.sdc,\
		$(VT_ABSTRACT) $(PLATFORM_DIR)/lef/fakeram_256x64.lef,$(VT_VIEWS)/lane_tile_ss.lib $(TOP_SRAM_LIB),$(VT_LOGS)/leakage_top_1.2.log)
	$(PYTHON) scripts/checks/leakage_compare.py --tile $(VT_LOGS)/leakage_tile_1.1.log $(VT_LOGS)/leakage_tile_1.2.log \
		--top $(VT_LOGS)/leakage_top_1.1.log $(VT_LOGS)/leakage_top_1.2.log > $@ || { cat $@; rm -f $@; exit 1; }
	cat $@
	! $(PYTHON) scripts/checks/leakage_compare.py --tile $(VT_LOGS)/leakage_tile_1.1.log $(VT_LOGS)/leakage_tile_1.1.log \
		--top $(VT_LOGS)/leakage_top_1.1.log $(VT_LOGS)/leakage_top_1.1.log > $(VT_REPORTS)/leakage_fault.rpt
	grep -q '^LEAKAGE FAIL' $(VT_REPORTS)/leakage_fault.rpt && tail -n 1 $(VT_REPORTS)/leakage_fault.rpt

.PHONY: vt-leakage
vt-leakage: $(VT_LEAKAGE)

# sign-off of release 1.2; [frozen] of the top starts from release 1.0's top as sign-off exports it
VT_TILE_SIGNOFF_RUN := build/signoff/lane_tile_vt
VT_TOP_SIGNOFF_RUN := build/signoff/bert_top_vt

.PHONY: vt-tile-signoff vt-top-signoff vt-signoff-checks vt-checks vt-handoff-sims

vt-tile-signoff: vt-tile vt-views vt-equiv
	$(SIGNOFF) run signoff/lane_tile_vt.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(VT_TILE_SIGNOFF_RUN)

vt-top-signoff: vt-tile-signoff vt-top top-frozen-start
	$(SIGNOFF) run signoff/bert_top_vt.toml -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(VT_TOP_SIGNOFF_RUN)

# the project's own checks on the 1.2 layouts and netlists, against the 1.1 RTL, in folders of their own
VT_CHECK_VARS = CHECK_DIR=build/checks_vt HANDOFF_DIR=build/handoff_vt CHECK_RTL_STEPS= \
	TILE_SIGNOFF_RUN=$(VT_TILE_SIGNOFF_RUN) TOP_SIGNOFF_RUN=$(VT_TOP_SIGNOFF_RUN) \
	CHECK_TILE_VIEWS=$(VT_VIEWS) CHECK_TILE_ABSTRACT=$(VT_ABSTRACT) TILE_MODEL_SCRATCH=build/tile_model_vt \
	CHECK_TILE_RTL="$(call design_files,designs/lane_tile_eco.json)" CHECK_TOP_RTL="$(call design_files,designs/bert_top_eco.json)"

vt-checks: vt-pairs-fault vt-leakage | $(ECO_SRC)/applied
	$(MAKE) checks $(VT_CHECK_VARS)

vt-handoff-sims:
	$(MAKE) handoff-sims $(VT_CHECK_VARS)

vt-signoff-checks: vt-top-signoff
	$(MAKE) vt-checks
	$(MAKE) vt-handoff-sims

SIGNOFF_TARGETS += vt-top-signoff vt-signoff-checks
CLEAN_DIRS += build/checks_vt build/handoff_vt build/tile_model_vt

# hand-off set of release 1.2: the 1.2 tile's views, and the top with its own cells' new flavours;
# the top's parasitics and constraints are those of its 1.0 layout, whose wires and tree stay
VT_HANDOFF := build/views_1.2
VT_HANDOFF_TILE := $(VT_HANDOFF)/lane_tile
VT_HANDOFF_TOP := $(VT_HANDOFF)/bert_top

VT_HANDOFF_TILE_FILES := $(addprefix $(VT_HANDOFF_TILE)/lane_tile.,lef gds v) \
	$(foreach corner,$(HANDOFF_CORNERS),$(VT_HANDOFF_TILE)/lane_tile_$(corner).lib $(VT_HANDOFF_TILE)/lane_tile_$(corner).spef) \
	$(foreach mode,$(TILE_MODES),$(VT_HANDOFF_TILE)/lane_tile.$(mode).sdc)

$(VT_HANDOFF_TILE)/lane_tile.lef: $(VT_ABSTRACT) $(VT_REPORTS)/metal.rpt
	@mkdir -p $(@D)
	cp $< $@
$(VT_HANDOFF_TILE)/lane_tile_%.lib: $(VT_VIEWS)/lane_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(VT_HANDOFF_TILE)/lane_tile.gds: $(VT_TILE)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VT_HANDOFF_TILE)/lane_tile.v: $(VT_TILE)/final.odb
	@mkdir -p $(@D)
	cp $(VT_TILE)/final.v $@
$(VT_HANDOFF_TILE)/lane_tile_%.spef: $(VT_VIEW_SPEF)
	@mkdir -p $(@D)
	cp $< $@

$(VT_HANDOFF_TILE)/lane_tile.%.sdc: constraints/lane_tile/%.sdc $(VT_VIEW_SPEF) flow/common/handoff_sdc.tcl
	@mkdir -p $(@D)
	FLOW_THREADS=$(LAYOUT_THREADS) FLOW_IN=$(VT_TILE)/final.odb HANDOFF_MACRO_LEFS= HANDOFF_MACRO_LIBS= \
	HANDOFF_SPEF=$(VT_VIEW_SPEF) HANDOFF_MODE=$* HANDOFF_SDC=$< HANDOFF_OUT=$@ \
	$(call layout,flow/common/handoff_sdc.tcl,$(VT_LOGS)/handoff_sdc_$*.log) || { tail -20 $(VT_LOGS)/handoff_sdc_$*.log; rm -f $@; exit 1; }
	@$(call layout_log_check,$(VT_LOGS)/handoff_sdc_$*.log) || { rm -f $@; exit 1; }

VT_HANDOFF_TOP_FILES := $(addprefix $(VT_HANDOFF_TOP)/bert_top.,odb def v gds) \
	$(foreach corner,$(HANDOFF_CORNERS),$(VT_HANDOFF_TOP)/bert_top_$(corner).spef) \
	$(foreach mode,$(TOP_MODES),$(VT_HANDOFF_TOP)/bert_top.$(mode).sdc)

$(VT_HANDOFF_TOP)/bert_top.odb: $(VT_TOP)/flow.odb
	@mkdir -p $(@D)
	cp $< $@
$(VT_HANDOFF_TOP)/bert_top.def $(VT_HANDOFF_TOP)/bert_top.v $(VT_HANDOFF_TOP)/bert_top.gds: $(VT_HANDOFF_TOP)/bert_top.%: $(VT_TOP)/final.%
	@mkdir -p $(@D)
	cp $< $@
$(filter %.spef %.sdc,$(VT_HANDOFF_TOP_FILES)): $(VT_HANDOFF_TOP)/%: $(HANDOFF_TOP)/% $(VT_REPORTS)/metal.rpt
	@mkdir -p $(@D)
	cp $< $@

.PHONY: vt-handoff
vt-handoff: $(VT_HANDOFF_TILE_FILES) $(VT_HANDOFF_TOP_FILES)
	cd $(VT_HANDOFF_TILE) && sha256sum $(notdir $(VT_HANDOFF_TILE_FILES)) > MANIFEST
	cd $(VT_HANDOFF_TOP) && sha256sum $(notdir $(VT_HANDOFF_TOP_FILES)) > MANIFEST
	cp $(VT_REPORTS)/metal.rpt $(VT_HANDOFF)/metal.rpt

VIEW_TARGETS += vt-handoff
CLEAN_DIRS += $(VT_HANDOFF)

# the views of every release, once every release's runs and checks have passed
.PHONY: signoff-views
signoff-views: signoff-checks eco-signoff-checks vt-signoff-checks
	$(MAKE) views

SIGNOFF_TARGETS += signoff-views

# the SLVT cells that the 1.2 tile keeps, by the endpoint of the worst setup path through each (func, SS)
.PHONY: vt-kept
vt-kept: $(VT_TILE)/final.odb $(VT_VIEW_SPEF)
	FLOW_LEVEL=$(TILE) FLOW_SETTINGS=$(TILE_SETTINGS) FLOW_THREADS=$(LAYOUT_THREADS) FLOW_IN=$(VT_TILE)/final.odb \
	FLOW_SPEF=$(VT_VIEW_SPEF) FLOW_SDC=constraints/lane_tile/func.sdc \
	$(call layout,scripts/checks/vt_kept.tcl,$(VT_LOGS)/kept.log) || { tail -20 $(VT_LOGS)/kept.log; exit 1; }
	grep '^VT KEPT' $(VT_LOGS)/kept.log | sed 's/^VT KEPT //' > $(VT_REPORTS)/kept.rpt
	cat $(VT_REPORTS)/kept.rpt
