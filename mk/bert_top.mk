ifndef LAYOUT
include tools/impl.mk
endif

TOP_DIR := build/bert_top
TOP_LOGS := $(TOP_DIR)/logs
TOP_THREADS ?= 8
TOP_SDC := constraints/bert_top/flow.sdc
TOP_SDC_SOURCES := constraints/bert_top/func.sdc $(TOP_SDC)

# tile views from the tile's flow; another folder of the same names can stand in
TOP_TILE_VIEWS ?= build/lane_tile/views
TOP_TILE_LEF = $(TOP_TILE_VIEWS)/lane_tile.lef
TOP_TILE_LIB_SS = $(TOP_TILE_VIEWS)/lane_tile_ss.lib
TOP_TILE_LIB_FF = $(TOP_TILE_VIEWS)/lane_tile_ff.lib
TOP_TILE_VIEW_FILES = $(TOP_TILE_LEF) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_FF)
TOP_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# slow corner cells for synthesis; the reset synchronizers need the asynchronous flops
TOP_SYNTH_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFLQ* DHL* DLL* ICGx*DC*
TOP_RTL = $(shell grep -v '^ *//' rtl/bert_top.f)

TOP_FLOW_SOURCES := flow/common/platform.tcl flow/common/stage.tcl flow/common/regions.tcl \
	flow/bert_top/settings.tcl flow/bert_top/views.tcl $(FLOW_TOOL_HOOKS) $(TOP_SDC_SOURCES)
TOP_FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEVEL=bert_top FLOW_SETTINGS=flow/bert_top/settings.tcl \
	FLOW_THREADS=$(TOP_THREADS) FLOW_REPORTS=$(TOP_DIR)/reports FLOW_SDC=$(TOP_SDC) \
	TILE_LEF=$(TOP_TILE_LEF) TILE_LIB_SS=$(TOP_TILE_LIB_SS) TILE_LIB_FF=$(TOP_TILE_LIB_FF)
TOP_STAMP = $(PYTHON) scripts/flow/stamp.py

.PHONY: top-synth top-floorplan top-place top-resize top-cts top-repair top-grt top-drt top-eco top-final top-check top-ci

# synthesis, the tile and the SRAM as black boxes
$(TOP_DIR)/synth.key: FORCE $(TOP_TILE_LIB_SS)
	@$(TOP_STAMP) $@ tools/synth/bert_top.tcl rtl/bert_top.f $(TOP_RTL) $(TOP_SDC_SOURCES) $(TOP_TILE_LIB_SS) $(TOP_SRAM_LIB)

$(TOP_DIR)/synth/bert_top.v: $(TOP_DIR)/synth.key
	@mkdir -p $(TOP_LOGS) $(TOP_DIR)/synth
	SYNTH_LIBS="$(TOP_SYNTH_LIBS)" SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_MACRO_LIBS="$(TOP_TILE_LIB_SS) $(TOP_SRAM_LIB)" \
	$(call synthesize,bert_top,$(TOP_DIR)/synth,rtl/bert_top.f,$(TOP_SDC),$(TOP_LOGS)/synth.log) || { rm -f $@; exit 1; }
	@grep -h '^cells\|^registers\|^area' $(TOP_DIR)/synth/results.rpt

$(TOP_DIR)/synth/bert_top.v: SYNTHESIS_THREADS = $(TOP_THREADS)

top-synth: $(TOP_DIR)/synth/bert_top.v

# $(call top_stage,STAGE,INPUT,INPUT_KEY,MORE_SOURCES) runs flow/bert_top/STAGE.tcl on INPUT into build/bert_top/STAGE.odb
define top_stage
$(TOP_DIR)/$(1).key: FORCE $(3) $(TOP_TILE_VIEW_FILES)
	@$(TOP_STAMP) $$@ flow/bert_top/$(1).tcl $(TOP_FLOW_SOURCES) $(TOP_TILE_VIEW_FILES) $(3) $(4)

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).key $(2)
	@mkdir -p $(TOP_LOGS)
	$(TOP_FLOW_ENV) FLOW_IN=$(2) FLOW_OUT=$$@ $$(call layout,flow/bert_top/$(1).tcl,$(TOP_LOGS)/$(1).log) || { rm -f $$@; exit 1; }
	@$$(call layout_log_check,$(TOP_LOGS)/$(1).log) || { rm -f $$@; exit 1; }
	@tail -n 40 $(TOP_LOGS)/$(1).log | grep '^$(1) ' || true

top-$(1): $(TOP_DIR)/$(1).odb
endef

$(eval $(call top_stage,floorplan,$(TOP_DIR)/synth/bert_top.v,$(TOP_DIR)/synth.key,flow/bert_top/pins.tcl flow/bert_top/pdn.tcl flow/bert_top/scan_swap.tcl flow/common/scan.tcl))
$(eval $(call top_stage,place,$(TOP_DIR)/floorplan.odb,$(TOP_DIR)/floorplan.key,flow/bert_top/scan_stitch.tcl flow/common/scan.tcl))
$(eval $(call top_stage,resize,$(TOP_DIR)/place.odb,$(TOP_DIR)/place.key))
$(eval $(call top_stage,cts,$(TOP_DIR)/resize.odb,$(TOP_DIR)/resize.key,flow/bert_top/tile_offset.tcl))
$(eval $(call top_stage,repair,$(TOP_DIR)/cts.odb,$(TOP_DIR)/cts.key,flow/bert_top/tile_offset.tcl flow/common/checks.tcl))
$(eval $(call top_stage,grt,$(TOP_DIR)/repair.odb,$(TOP_DIR)/repair.key,flow/bert_top/tile_offset.tcl))
$(eval $(call top_stage,drt,$(TOP_DIR)/grt.odb,$(TOP_DIR)/grt.key))
$(eval $(call top_stage,eco,$(TOP_DIR)/drt.odb,$(TOP_DIR)/drt.key))
$(eval $(call top_stage,final,$(TOP_DIR)/eco.odb,$(TOP_DIR)/eco.key,flow/bert_top/tile_offset.tcl flow/common/checks.tcl))

# layout, with the kit's cells and the tile's own layout merged into the routed DEF
TOP_TILE_GDS ?= build/lane_tile/12_finish.gds
TOP_GDS_INPUTS = --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	--lef $(abspath $(TOP_TILE_LEF)) --gds $(abspath $(TOP_TILE_GDS)) --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	--allow-empty fakeram_256x64

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(TOP_TILE_GDS) scripts/flow/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/flow/gds_merge.py --def $(TOP_DIR)/final.def $(TOP_GDS_INPUTS) --top bert_top --out $@ \
		> $(TOP_LOGS)/gds_merge.log 2>&1 || { tail $(TOP_LOGS)/gds_merge.log; rm -f $@; exit 1; }

# bump map from the floorplan's M9 straps, held to the sign-off configuration's feed points
TOP_BUMPS := $(TOP_DIR)/reports/bumps.rpt

$(TOP_BUMPS): $(TOP_DIR)/floorplan.odb scripts/flow/bumps.py signoff/bert_top.common.toml
	$(PYTHON) scripts/flow/bumps.py --def $(TOP_DIR)/floorplan.def --map $@ --check signoff/bert_top.common.toml || { rm -f $@; exit 1; }

top: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_BUMPS)

# the README's picture of the routed top, from its merged GDS
TOP_IMAGE := doc/images/bert_top.png
.PHONY: layout-image
layout-image: $(TOP_DIR)/final.gds
	$(KLAYOUT_PYTHON) scripts/flow/layout_image.py --gds $(TOP_DIR)/final.gds --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
		--width 640 --out $(TOP_IMAGE)
.PHONY: top
ALL_TARGETS += top

# constraints, macros and supplies of the placed top, for CI
top-check: $(TOP_DIR)/place.odb
	$(TOP_FLOW_ENV) FLOW_IN=$< $(call layout,flow/bert_top/check.tcl,$(TOP_LOGS)/check.log) || { tail -n 20 $(TOP_LOGS)/check.log; exit 1; }
	@$(call layout_log_check,$(TOP_LOGS)/check.log)
	@grep '^check:' $(TOP_LOGS)/check.log
	$(PYTHON) scripts/flow/bumps.py --def $(TOP_DIR)/floorplan.def --map $(TOP_BUMPS) --check signoff/bert_top.common.toml

TOP_CI_DEF := $(TOP_DIR)/place.def
top-ci: top-check

CLEAN_DIRS += $(TOP_DIR)
