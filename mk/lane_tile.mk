TILE := lane_tile
TILE_BUILD ?= build/$(TILE)
TILE_FILELIST ?= rtl/$(TILE).f
TILE_SETTINGS ?= flow/$(TILE)/settings.tcl
TILE_SDC ?= constraints/$(TILE)/flow.sdc
TILE_REPORTS := $(TILE_BUILD)/reports
TILE_LOGS := $(TILE_BUILD)/logs
TILE_KEYS := $(TILE_BUILD)/keys
TILE_SYNTH := $(TILE_BUILD)/synth
TILE_NETLIST := $(TILE_SYNTH)/$(TILE).v

TILE_RTL = $(shell sed -e 's|//.*||' -e '/^\s*+/d' $(TILE_FILELIST) 2>/dev/null)
TILE_COMMON := flow/common/platform.tcl flow/common/stage.tcl $(TILE_SETTINGS) $(TILE_SDC)

tile_stage_name = $(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1))
tile_stage_script = flow/$(TILE)/$(call tile_stage_name,$(1)).tcl

# synthesis
$(TILE_KEYS)/0_synth.key: FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $(TILE_FILELIST) $(TILE_RTL) tools/synth/$(TILE).tcl $(TILE_SDC) flow/common/platform.tcl

$(TILE_NETLIST): $(TILE_KEYS)/0_synth.key
	@mkdir -p $(TILE_LOGS) $(TILE_REPORTS)
	rm -rf $(TILE_SYNTH)/stages
	$(call synthesize,$(TILE),$(TILE_SYNTH),$(TILE_FILELIST),$(TILE_SDC),$(TILE_LOGS)/0_synth.log) \
		|| { tail -20 $(TILE_LOGS)/0_synth.log; exit 1; }
	@$(call synthesis_log_check,$(TILE_LOGS)/0_synth.log) || { rm -f $@; exit 1; }
	cp $(TILE_SYNTH)/results.rpt $(TILE_REPORTS)/synth.rpt
	cat $(TILE_SYNTH)/paths.rpt > $(TILE_REPORTS)/synth.setup.rpt

# layout stages: $(1) stage, $(2) the stage before, $(3) its output, $(4) extra inputs
define tile_stage
$(TILE_KEYS)/$(1).key: $(TILE_KEYS)/$(2).key FORCE
	@$$(PYTHON) scripts/flow/stamp.py $$@ $$< $(call tile_stage_script,$(1)) $(TILE_COMMON) $(4)

$(TILE_BUILD)/$(1).odb: $(TILE_KEYS)/$(1).key | $(3)
	@mkdir -p $(TILE_LOGS) $(TILE_REPORTS)
	FLOW_LEVEL=$(TILE) FLOW_SETTINGS=$(TILE_SETTINGS) FLOW_SDC=$(TILE_SDC) FLOW_BUILD=$(TILE_BUILD) \
	FLOW_IN=$(3) FLOW_DEF_IN=$(basename $(3)).def FLOW_OUT=$$@ FLOW_REPORTS=$(TILE_REPORTS) \
	FLOW_THREADS=$(LAYOUT_THREADS) PYTHON=$(PYTHON) \
	$$(call layout,$(call tile_stage_script,$(1)),$(TILE_LOGS)/$(1).log) || { rm -f $$@; tail -20 $(TILE_LOGS)/$(1).log; exit 1; }
	@$$(call layout_log_check,$(TILE_LOGS)/$(1).log) || { rm -f $$@; exit 1; }

tile-$(subst _,-,$(call tile_stage_name,$(1))): $(TILE_BUILD)/$(1).odb
.PHONY: tile-$(subst _,-,$(call tile_stage_name,$(1)))
endef

$(eval $(call tile_stage,1_floorplan,0_synth,$(TILE_NETLIST),flow/common/regions.tcl scripts/flow/outline.py))
$(eval $(call tile_stage,2_scan_swap,1_floorplan,$(TILE_BUILD)/1_floorplan.odb,flow/common/scan.tcl))
$(eval $(call tile_stage,3_pins,2_scan_swap,$(TILE_BUILD)/2_scan_swap.odb,scripts/flow/pins.py))
$(eval $(call tile_stage,4_pdn,3_pins,$(TILE_BUILD)/3_pins.odb))
$(eval $(call tile_stage,5_place,4_pdn,$(TILE_BUILD)/4_pdn.odb))
$(eval $(call tile_stage,6_scan_stitch,5_place,$(TILE_BUILD)/5_place.odb,flow/common/scan.tcl scripts/flow/scan_order.py))
$(eval $(call tile_stage,7_legalize,6_scan_stitch,$(TILE_BUILD)/6_scan_stitch.odb,flow/common/scan.tcl))
$(eval $(call tile_stage,8_cts,7_legalize,$(TILE_BUILD)/7_legalize.odb))
$(eval $(call tile_stage,9_repair,8_cts,$(TILE_BUILD)/8_cts.odb,flow/common/checks.tcl))
$(eval $(call tile_stage,10_grt,9_repair,$(TILE_BUILD)/9_repair.odb))
$(eval $(call tile_stage,11_drt,10_grt,$(TILE_BUILD)/10_grt.odb,$(FLOW_TOOL_HOOKS)))
$(eval $(call tile_stage,12_finish,11_drt,$(TILE_BUILD)/11_drt.odb,flow/common/checks.tcl))

tile-synth: $(TILE_NETLIST)
.PHONY: tile-synth

# checks of the placed tile
TILE_PLACED := $(TILE_BUILD)/7_legalize
TILE_EQUIV := $(TILE_BUILD)/equiv

$(TILE_KEYS)/check_placed.key: $(TILE_KEYS)/7_legalize.key FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $< flow/common/check_placed.tcl $(TILE_COMMON)

$(TILE_REPORTS)/check_placed.rpt: $(TILE_KEYS)/check_placed.key | $(TILE_PLACED).odb
	FLOW_LEVEL=$(TILE) FLOW_SETTINGS=$(TILE_SETTINGS) FLOW_SDC=$(TILE_SDC) FLOW_BUILD=$(TILE_BUILD) \
	FLOW_IN=$(TILE_PLACED).odb FLOW_REPORTS=$(TILE_REPORTS) FLOW_THREADS=$(LAYOUT_THREADS) \
	$(call layout,flow/common/check_placed.tcl,$(TILE_LOGS)/check_placed.log) || { rm -f $@; tail -25 $(TILE_LOGS)/check_placed.log; exit 1; }

$(TILE_REPORTS)/floorplan_targets.rpt: $(TILE_KEYS)/check_placed.key scripts/checks/floorplan_targets.py | $(TILE_PLACED).odb
	$(PYTHON) scripts/checks/floorplan_targets.py --def $(TILE_PLACED).def --settings $(TILE_SETTINGS) \
		--chains $(TILE_REPORTS)/legalize.chains.rpt --outline $(TILE_REPORTS)/outline.rpt > $@ || { cat $@; rm -f $@; exit 1; }

# equivalence of the placed, scanned netlist with the RTL, scan outputs left out
$(TILE_KEYS)/equiv.key: $(TILE_KEYS)/7_legalize.key FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $< $(call equivalence_job,$(TILE)) scripts/flow/drop_ports.py

$(TILE_REPORTS)/equiv.rpt: $(TILE_KEYS)/equiv.key | $(TILE_PLACED).odb
	rm -rf $(TILE_EQUIV) && mkdir -p $(TILE_EQUIV)/in
	$(call write_reference,$(TILE),$(TILE_FILELIST),scan_out,$(TILE_EQUIV)/in/reference.v,$(TILE_LOGS)/reference.log)
	$(PYTHON) scripts/flow/drop_ports.py $(TILE_PLACED).v $(TILE_EQUIV)/in/netlist.v --port scan_out
	cp -r $(TILE_SYNTH)/stages $(TILE_EQUIV)/in/stages
	$(call equivalence,$(TILE),$(realpath $(TILE_BUILD))/equiv,$(realpath $(TILE_LOGS))/equiv.log) \
		|| { tail -20 $(realpath $(TILE_LOGS))/equiv.log; exit 1; }
	tail -5 $(TILE_LOGS)/equiv.log > $@

tile-ci: $(TILE_REPORTS)/check_placed.rpt $(TILE_REPORTS)/floorplan_targets.rpt $(TILE_REPORTS)/equiv.rpt
.PHONY: tile-ci

TILE_CI_DEF := $(TILE_PLACED).def

# layout by merging the kit's cell layouts into the routed DEF
TILE_FINAL := $(TILE_BUILD)/12_finish
TILE_GDS_INPUTS = --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_KEYS)/gds.key: $(TILE_KEYS)/12_finish.key FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $< scripts/flow/gds_merge.py

$(TILE_FINAL).gds: $(TILE_KEYS)/gds.key | $(TILE_FINAL).odb
	$(KLAYOUT_PYTHON) scripts/flow/gds_merge.py --def $(TILE_FINAL).def $(TILE_GDS_INPUTS) --top $(TILE) --out $@ \
		> $(TILE_LOGS)/gds_merge.log 2>&1 || { tail $(TILE_LOGS)/gds_merge.log; rm -f $@; exit 1; }

# hand-off views, each corner in a session of its own, from constraints without the driving cells
TILE_VIEWS := $(TILE_BUILD)/views
TILE_VIEW_SDC := $(TILE_VIEWS)/$(TILE).func.sdc

$(TILE_KEYS)/views.key: $(TILE_KEYS)/12_finish.key FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $< flow/$(TILE)/views.tcl constraints/$(TILE)/func.sdc flow/common/platform.tcl flow/common/extract.tcl

$(TILE_VIEW_SDC): $(TILE_KEYS)/views.key
	@mkdir -p $(TILE_VIEWS)
	grep -v '^set_driving_cell' constraints/$(TILE)/func.sdc > $@

# parasitics of the views from OpenROAD's extractor, since the router's own extraction gives
# the median net of the routed tile 14% more capacitance than sign-off reads, which made the
# views' clock-to-output slower and hold out of the tile optimistic at the top
EXTRACTION ?= openroad -exit -no_splash
TILE_VIEW_SPEF := $(TILE_VIEWS)/$(TILE).spef

$(TILE_VIEW_SPEF): $(TILE_KEYS)/views.key | $(TILE_FINAL).odb
	@mkdir -p $(TILE_VIEWS)
	EXTRACT_DEF=$(TILE_FINAL).def EXTRACT_MACRO_LEFS= EXTRACT_OUT=$@ \
	$(EXTRACTION) flow/common/extract.tcl > $(TILE_LOGS)/views_extract.log 2>&1 || { tail -20 $(TILE_LOGS)/views_extract.log; rm -f $@; exit 1; }
	@! grep -E '^\[ERROR' $(TILE_LOGS)/views_extract.log || { rm -f $@; exit 1; }

$(TILE_VIEWS)/$(TILE)_%.lib: $(TILE_KEYS)/views.key | $(TILE_FINAL).odb $(TILE_VIEW_SDC) $(TILE_VIEW_SPEF)
	FLOW_LEVEL=$(TILE) FLOW_SETTINGS=$(TILE_SETTINGS) FLOW_IN=$(TILE_FINAL).odb FLOW_VIEWS=$(TILE_VIEWS) \
	FLOW_VIEW_SDC=$(TILE_VIEW_SDC) FLOW_SPEF=$(TILE_VIEW_SPEF) FLOW_CORNER=$(shell echo $* | tr a-z A-Z) FLOW_THREADS=$(LAYOUT_THREADS) \
	$(call layout,flow/$(TILE)/views.tcl,$(TILE_LOGS)/views_$*.log) || { tail -20 $(TILE_LOGS)/views_$*.log; rm -f $@; exit 1; }

# the typical session also writes the abstract, the netlist and the constraints as read
$(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE).v $(TILE_VIEWS)/$(TILE).sdc: $(TILE_VIEWS)/$(TILE)_tt.lib ;

TILE_VIEW_FILES := $(foreach corner,ss tt ff,$(TILE_VIEWS)/$(TILE)_$(corner).lib) $(TILE_VIEWS)/$(TILE).lef $(TILE_FINAL).gds

tile: $(TILE_FINAL).odb $(TILE_FINAL).gds
tile-views: $(TILE_VIEW_FILES)
.PHONY: tile tile-views

# sign-off of the routed tile, with the targets that the sign-off command does not measure
SIGNOFF ?= signoff
# a whole run writes its figures to runs/signoff.csv, which the README's table is taken from
SIGNOFF_RECORD ?= --record

tile-signoff: tile tile-views $(TILE_REPORTS)/floorplan_targets.rpt
	! grep '^missed' $(TILE_REPORTS)/finish.clock.rpt
	$(SIGNOFF) run signoff/$(TILE).toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)
.PHONY: tile-signoff

ALL_TARGETS += tile tile-views
VIEW_TARGETS += tile-views
SIGNOFF_TARGETS += tile-signoff
CLEAN_DIRS += $(TILE_BUILD)
