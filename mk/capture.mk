# release 1.3: the capture mode timed and simulated at both levels; the routed 1.2 layouts meet it
# unchanged, so release 1.3 signs off those layouts with the capture mode added
SCAN_TILE_SIGNOFF_RUN := build/signoff/lane_tile_scan
SCAN_TOP_SIGNOFF_RUN := build/signoff/bert_top_scan

# the databases that release 1.3 is frozen against: the 1.2 layouts as sign-off exports them, each by
# a run of the placement check alone, as for the 1.1 and 1.2 tops
SCAN_TILE_FROZEN_START := build/signoff/lane_tile_vt_start
SCAN_TOP_FROZEN_START := build/signoff/bert_top_vt_start

.PHONY: scan-tile-signoff scan-top-signoff scan-tile-frozen-start scan-top-frozen-start scan-checks scan-handoff-sims \
	scan-signoff-checks

scan-tile-frozen-start: vt-tile
	$(SIGNOFF) run signoff/lane_tile_vt.toml --only placement -j 1 --out $(SCAN_TILE_FROZEN_START)
	@test -f $(SCAN_TILE_FROZEN_START)/layout/final.odb || { echo "FAIL no $(SCAN_TILE_FROZEN_START)/layout/final.odb"; exit 2; }

scan-tile-signoff: vt-tile vt-views vt-equiv scan-tile-frozen-start
	$(SIGNOFF) run signoff/lane_tile_scan.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SCAN_TILE_SIGNOFF_RUN)

scan-top-frozen-start: vt-top vt-views
	$(SIGNOFF) run signoff/bert_top_vt.toml --only placement -j 1 --out $(SCAN_TOP_FROZEN_START)
	@test -f $(SCAN_TOP_FROZEN_START)/layout/final.odb || { echo "FAIL no $(SCAN_TOP_FROZEN_START)/layout/final.odb"; exit 2; }

scan-top-signoff: scan-tile-signoff vt-top scan-top-frozen-start
	$(SIGNOFF) run signoff/bert_top_scan.toml -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SCAN_TOP_SIGNOFF_RUN)

# the project's own checks on the 1.3 sign-off runs, with flat timing in capture mode too, and the
# capture simulation on the routed netlists against the 1.1 RTL. The tile's views are written from
# its functional constraints and carry no scan_en arc, so the tile model is compared in the modes
# of release 1.2 only, and flat timing alone covers capture paths across the tile's edge.
SCAN_CHECK_VARS = CHECK_DIR=build/checks_scan HANDOFF_DIR=build/handoff_scan CHECK_RTL_STEPS= \
	TILE_SIGNOFF_RUN=$(SCAN_TILE_SIGNOFF_RUN) TOP_SIGNOFF_RUN=$(SCAN_TOP_SIGNOFF_RUN) \
	CHECK_TILE_VIEWS=$(VT_VIEWS) CHECK_TILE_ABSTRACT=$(VT_ABSTRACT) TILE_MODEL_SCRATCH=build/tile_model_scan \
	CHECK_TILE_RTL="$(call design_files,designs/lane_tile_eco.json)" CHECK_TOP_RTL="$(call design_files,designs/bert_top_eco.json)" \
	FLAT_MODES="func bist shift capture" TILE_MODEL_MODES="func bist shift"

scan-checks: | $(ECO_SRC)/applied
	$(MAKE) checks $(SCAN_CHECK_VARS)

scan-handoff-sims: | $(ECO_SRC)/applied
	$(MAKE) handoff-sims sim-capture-netlist sim-capture-fault $(SCAN_CHECK_VARS)

scan-signoff-checks: scan-top-signoff
	$(MAKE) scan-checks
	$(MAKE) scan-handoff-sims

# the sign-off chains of the four releases take the slots ahead of the 1.1 top's further DRC draws
SIGNOFF_TARGETS := $(filter-out eco-top-drc-seeds signoff-views,$(SIGNOFF_TARGETS)) scan-top-signoff scan-signoff-checks \
	eco-top-drc-seeds signoff-views
CLEAN_DIRS += build/checks_scan build/handoff_scan build/tile_model_scan

# hand-off set of release 1.3: release 1.2's views, with each level's constraints of the capture mode
SCAN_HANDOFF := build/views_1.3
SCAN_HANDOFF_TILE := $(SCAN_HANDOFF)/lane_tile
SCAN_HANDOFF_TOP := $(SCAN_HANDOFF)/bert_top
SCAN_TILE_MODES := $(TILE_MODES) capture
SCAN_TOP_MODES := $(TOP_MODES) capture

SCAN_HANDOFF_TILE_FILES := $(patsubst $(VT_HANDOFF_TILE)/%,$(SCAN_HANDOFF_TILE)/%,$(VT_HANDOFF_TILE_FILES)) \
	$(SCAN_HANDOFF_TILE)/lane_tile.capture.sdc
SCAN_HANDOFF_TOP_FILES := $(patsubst $(VT_HANDOFF_TOP)/%,$(SCAN_HANDOFF_TOP)/%,$(VT_HANDOFF_TOP_FILES)) \
	$(SCAN_HANDOFF_TOP)/bert_top.capture.sdc

$(filter-out %.capture.sdc,$(SCAN_HANDOFF_TILE_FILES)): $(SCAN_HANDOFF_TILE)/%: $(VT_HANDOFF_TILE)/%
	@mkdir -p $(@D)
	cp $< $@
$(filter-out %.capture.sdc,$(SCAN_HANDOFF_TOP_FILES)): $(SCAN_HANDOFF_TOP)/%: $(VT_HANDOFF_TOP)/%
	@mkdir -p $(@D)
	cp $< $@

$(SCAN_HANDOFF_TILE)/lane_tile.capture.sdc: constraints/lane_tile/capture.sdc $(VT_VIEW_SPEF) flow/common/handoff_sdc.tcl
	@mkdir -p $(@D) $(VT_LOGS)
	FLOW_THREADS=$(LAYOUT_THREADS) FLOW_IN=$(VT_TILE)/final.odb HANDOFF_MACRO_LEFS= HANDOFF_MACRO_LIBS= \
	HANDOFF_SPEF=$(VT_VIEW_SPEF) HANDOFF_MODE=capture HANDOFF_SDC=$< HANDOFF_OUT=$@ \
	$(call layout,flow/common/handoff_sdc.tcl,$(VT_LOGS)/handoff_sdc_capture.log) || { tail -20 $(VT_LOGS)/handoff_sdc_capture.log; rm -f $@; exit 1; }
	@$(call layout_log_check,$(VT_LOGS)/handoff_sdc_capture.log) || { rm -f $@; exit 1; }

# the top's wires and tree are release 1.0's, so its parasitics are too
$(SCAN_HANDOFF_TOP)/bert_top.capture.sdc: constraints/bert_top/capture.sdc $(HANDOFF_TOP)/bert_top.spef $(VT_VIEW_FILES) \
		$(VT_ABSTRACT) $(VT_TOP)/flow.odb flow/common/handoff_sdc.tcl
	@mkdir -p $(@D) $(VT_TOP)/logs
	FLOW_THREADS=$(TOP_THREADS) FLOW_IN=$(VT_TOP)/flow.odb \
	HANDOFF_MACRO_LEFS="$(abspath $(VT_ABSTRACT)) $(PLATFORM_DIR)/lef/fakeram_256x64.lef" \
	HANDOFF_MACRO_LIBS="$(abspath $(VT_VIEWS)/lane_tile_ss.lib) $(TOP_SRAM_LIB)" HANDOFF_SPEF=$(HANDOFF_TOP)/bert_top.spef \
	HANDOFF_MODE=capture HANDOFF_SDC=$< HANDOFF_OUT=$@ \
	$(call layout,flow/common/handoff_sdc.tcl,$(VT_TOP)/logs/handoff_sdc_capture.log) || { tail -20 $(VT_TOP)/logs/handoff_sdc_capture.log; rm -f $@; exit 1; }
	@$(call layout_log_check,$(VT_TOP)/logs/handoff_sdc_capture.log) || { rm -f $@; exit 1; }

.PHONY: scan-handoff
scan-handoff: $(SCAN_HANDOFF_TILE_FILES) $(SCAN_HANDOFF_TOP_FILES)
	cd $(SCAN_HANDOFF_TILE) && sha256sum $(notdir $(SCAN_HANDOFF_TILE_FILES)) > MANIFEST
	cd $(SCAN_HANDOFF_TOP) && sha256sum $(notdir $(SCAN_HANDOFF_TOP_FILES)) > MANIFEST
	cp $(VT_REPORTS)/metal.rpt $(SCAN_HANDOFF)/metal.rpt

VIEW_TARGETS += scan-handoff
CLEAN_DIRS += $(SCAN_HANDOFF)

# the views of every release wait for release 1.3's runs and checks too
signoff-views: scan-signoff-checks
