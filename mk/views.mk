# hand-off views of both levels, collected under build/views
HANDOFF := build/views
HANDOFF_TILE := $(HANDOFF)/lane_tile
HANDOFF_TOP := $(HANDOFF)/bert_top
HANDOFF_CORNERS := ss tt ff
TILE_MODES := func shift
TOP_MODES := func bist shift

HANDOFF_TOP_LEFS = $(abspath $(TOP_TILE_LEF)) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
HANDOFF_TOP_LIBS = $(abspath $(TOP_TILE_LIB_SS)) $(TOP_SRAM_LIB)

.PHONY: handoff-tile handoff-top

# tile
$(HANDOFF_TILE)/lane_tile.spef: $(TILE_VIEW_SPEF)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/lane_tile.%.sdc: constraints/lane_tile/%.sdc $(HANDOFF_TILE)/lane_tile.spef flow/common/handoff_sdc.tcl
	FLOW_THREADS=$(LAYOUT_THREADS) FLOW_IN=$(TILE_FINAL).odb HANDOFF_MACRO_LEFS= HANDOFF_MACRO_LIBS= \
	HANDOFF_SPEF=$(HANDOFF_TILE)/lane_tile.spef HANDOFF_MODE=$* HANDOFF_SDC=$< HANDOFF_OUT=$@ \
	$(call layout,flow/common/handoff_sdc.tcl,$(TILE_LOGS)/handoff_sdc_$*.log) || { tail -20 $(TILE_LOGS)/handoff_sdc_$*.log; rm -f $@; exit 1; }
	@$(call layout_log_check,$(TILE_LOGS)/handoff_sdc_$*.log) || { rm -f $@; exit 1; }

HANDOFF_TILE_FILES := $(HANDOFF_TILE)/lane_tile.lef $(HANDOFF_TILE)/lane_tile.gds $(HANDOFF_TILE)/lane_tile.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/lane_tile_$(corner).lib $(HANDOFF_TILE)/lane_tile_$(corner).spef) \
	$(foreach mode,$(TILE_MODES),$(HANDOFF_TILE)/lane_tile.$(mode).sdc)

$(HANDOFF_TILE)/lane_tile.lef: $(TILE_VIEWS)/lane_tile.lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_TILE)/lane_tile_%.lib: $(TILE_VIEWS)/lane_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_TILE)/lane_tile.gds: $(TILE_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_TILE)/lane_tile.v: $(TILE_FINAL).odb
	@mkdir -p $(@D)
	cp $(TILE_FINAL).v $@
$(HANDOFF_TILE)/lane_tile_%.spef: $(HANDOFF_TILE)/lane_tile.spef
	cp $< $@

handoff-tile: $(HANDOFF_TILE_FILES)
	cd $(HANDOFF_TILE) && sha256sum $(notdir $(HANDOFF_TILE_FILES)) > MANIFEST

# top
$(HANDOFF_TOP)/bert_top.spef: $(TOP_DIR)/final.odb flow/common/extract.tcl
	@mkdir -p $(@D) $(TOP_LOGS)
	EXTRACT_DEF=$(TOP_DIR)/final.def EXTRACT_MACRO_LEFS="$(HANDOFF_TOP_LEFS)" EXTRACT_OUT=$@ \
	$(EXTRACTION) flow/common/extract.tcl > $(TOP_LOGS)/handoff_extract.log 2>&1 || { tail -20 $(TOP_LOGS)/handoff_extract.log; rm -f $@; exit 1; }
	@! grep -E '^\[ERROR' $(TOP_LOGS)/handoff_extract.log || { rm -f $@; exit 1; }

$(HANDOFF_TOP)/bert_top.%.sdc: constraints/bert_top/%.sdc $(HANDOFF_TOP)/bert_top.spef flow/common/handoff_sdc.tcl
	FLOW_THREADS=$(TOP_THREADS) FLOW_IN=$(TOP_DIR)/final.odb HANDOFF_MACRO_LEFS="$(HANDOFF_TOP_LEFS)" \
	HANDOFF_MACRO_LIBS="$(HANDOFF_TOP_LIBS)" HANDOFF_SPEF=$(HANDOFF_TOP)/bert_top.spef HANDOFF_MODE=$* HANDOFF_SDC=$< HANDOFF_OUT=$@ \
	$(call layout,flow/common/handoff_sdc.tcl,$(TOP_LOGS)/handoff_sdc_$*.log) || { tail -20 $(TOP_LOGS)/handoff_sdc_$*.log; rm -f $@; exit 1; }
	@$(call layout_log_check,$(TOP_LOGS)/handoff_sdc_$*.log) || { rm -f $@; exit 1; }

HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/bert_top.,odb def gds v) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/bert_top_$(corner).spef) \
	$(foreach mode,$(TOP_MODES),$(HANDOFF_TOP)/bert_top.$(mode).sdc)

$(HANDOFF_TOP)/bert_top.odb $(HANDOFF_TOP)/bert_top.def $(HANDOFF_TOP)/bert_top.v: $(HANDOFF_TOP)/bert_top.%: $(TOP_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(TOP_DIR)/final.$* $@
$(HANDOFF_TOP)/bert_top.gds: $(TOP_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_TOP)/bert_top_%.spef: $(HANDOFF_TOP)/bert_top.spef
	cp $< $@

handoff-top: $(HANDOFF_TOP_FILES)
	cd $(HANDOFF_TOP) && sha256sum $(notdir $(HANDOFF_TOP_FILES)) > MANIFEST

VIEW_TARGETS += handoff-tile handoff-top

# hand-off set of release 1.1: the changed tile's views, and the 1.0 top with the changed tile's GDS
ECO_HANDOFF := build/views_1.1
ECO_HANDOFF_TILE := $(ECO_HANDOFF)/lane_tile
ECO_HANDOFF_TOP := $(ECO_HANDOFF)/bert_top

ECO_HANDOFF_TILE_FILES := $(addprefix $(ECO_HANDOFF_TILE)/lane_tile.,lef gds v) \
	$(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF_TILE)/lane_tile_$(corner).lib $(ECO_HANDOFF_TILE)/lane_tile_$(corner).spef) \
	$(foreach mode,$(TILE_MODES),$(ECO_HANDOFF_TILE)/lane_tile.$(mode).sdc)

$(ECO_HANDOFF_TILE)/lane_tile.lef: $(ECO_ABSTRACT) $(ECO_REPORTS)/abstract.rpt
	@mkdir -p $(@D)
	cp $< $@
$(ECO_HANDOFF_TILE)/lane_tile_%.lib: $(ECO_VIEWS)/lane_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(ECO_HANDOFF_TILE)/lane_tile.gds: $(ECO_TILE)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(ECO_HANDOFF_TILE)/lane_tile.v: $(ECO_TILE)/final.odb
	@mkdir -p $(@D)
	cp $(ECO_TILE)/final.v $@
$(ECO_HANDOFF_TILE)/lane_tile_%.spef: $(ECO_VIEW_SPEF)
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF_TILE)/lane_tile.%.sdc: constraints/lane_tile/%.sdc $(ECO_VIEW_SPEF) flow/common/handoff_sdc.tcl
	@mkdir -p $(@D)
	FLOW_THREADS=$(LAYOUT_THREADS) FLOW_IN=$(ECO_TILE)/final.odb HANDOFF_MACRO_LEFS= HANDOFF_MACRO_LIBS= \
	HANDOFF_SPEF=$(ECO_VIEW_SPEF) HANDOFF_MODE=$* HANDOFF_SDC=$< HANDOFF_OUT=$@ \
	$(call layout,flow/common/handoff_sdc.tcl,$(ECO_LOGS)/handoff_sdc_$*.log) || { tail -20 $(ECO_LOGS)/handoff_sdc_$*.log; rm -f $@; exit 1; }
	@$(call layout_log_check,$(ECO_LOGS)/handoff_sdc_$*.log) || { rm -f $@; exit 1; }

# the top's database, netlist, parasitics and constraints are release 1.0's, whose tile abstract is unchanged
ECO_HANDOFF_TOP_FILES := $(addprefix $(ECO_HANDOFF_TOP)/bert_top.,odb def v gds) \
	$(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF_TOP)/bert_top_$(corner).spef) \
	$(foreach mode,$(TOP_MODES),$(ECO_HANDOFF_TOP)/bert_top.$(mode).sdc)

$(ECO_HANDOFF_TOP)/bert_top.gds: $(ECO_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(filter-out %.gds,$(ECO_HANDOFF_TOP_FILES)): $(ECO_HANDOFF_TOP)/%: $(HANDOFF_TOP)/% $(ECO_REPORTS)/abstract.rpt
	@mkdir -p $(@D)
	cp $< $@

.PHONY: eco-handoff
eco-handoff: $(ECO_HANDOFF_TILE_FILES) $(ECO_HANDOFF_TOP_FILES)
	cd $(ECO_HANDOFF_TILE) && sha256sum $(notdir $(ECO_HANDOFF_TILE_FILES)) > MANIFEST
	cd $(ECO_HANDOFF_TOP) && sha256sum $(notdir $(ECO_HANDOFF_TOP_FILES)) > MANIFEST
	cp $(ECO_REPORTS)/abstract.rpt $(ECO_HANDOFF)/abstract.rpt

VIEW_TARGETS += eco-handoff
CLEAN_DIRS += $(ECO_HANDOFF)
