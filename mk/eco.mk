# the change after release 1.0, as patches to the frozen sources, applied to a copy under build/eco
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES := rtl tb model tests
ECO_TREE_FILES = $(shell find $(ECO_TREES) -type f | sort)

.PHONY: eco-src

$(ECO_DIR)/src.key: FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $(ECO_PATCHES) $(ECO_TREE_FILES)

# every patch must apply without offset or fuzz
$(ECO_SRC)/applied: $(ECO_DIR)/src.key
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(ECO_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch < $$patch > $(ECO_DIR)/patch.log 2>&1 \
			|| { cat $(ECO_DIR)/patch.log; exit 1; }; \
		! grep -E 'offset|fuzz|Reversed' $(ECO_DIR)/patch.log || exit 1; \
	done
	touch $@

eco-src: $(ECO_SRC)/applied

CLEAN_DIRS += $(ECO_DIR)

# the changed tile, from the routed 1.0 database
ECO_TILE := build/lane_tile_eco
ECO_KEYS := $(ECO_TILE)/keys
ECO_LOGS := $(ECO_TILE)/logs
ECO_REPORTS := $(ECO_TILE)/reports
ECO_FILELIST := $(ECO_DIR)/lane_tile.f
ECO_NETLIST := $(ECO_TILE)/synth/lane_tile.v
ECO_START := build/lane_tile/12_finish

# registers whose next state the change alters, one pattern a line
ECO_REGISTER_FILE := eco/registers
ECO_REGISTERS := $(shell sed -e '/^\s*\#/d' -e '/^\s*$$/d' -e "s/.*/'&'/" $(ECO_REGISTER_FILE))

$(ECO_FILELIST): $(ECO_SRC)/applied
	sed -e 's|^\(\s*\)\(rtl/\)|\1$(ECO_SRC)/\2|' $(ECO_SRC)/rtl/lane_tile.f > $@

# keyed on the patched RTL, so that a change of the model, cases or bench leaves the layout alone
$(ECO_KEYS)/synth.key: $(ECO_SRC)/applied FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/flow/stamp.py $@ $$(find $(ECO_SRC)/rtl -type f | sort) tools/synth/lane_tile.tcl \
		constraints/lane_tile/flow.sdc flow/common/platform.tcl

$(ECO_NETLIST): $(ECO_KEYS)/synth.key | $(ECO_FILELIST)
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	rm -rf $(ECO_TILE)/synth/stages
	$(call synthesize,$(TILE),$(ECO_TILE)/synth,$(ECO_FILELIST),$(TILE_SDC),$(ECO_LOGS)/synth.log) \
		|| { tail -20 $(ECO_LOGS)/synth.log; exit 1; }
	@$(call synthesis_log_check,$(ECO_LOGS)/synth.log) || { rm -f $@; exit 1; }
	cp $(ECO_TILE)/synth/results.rpt $(ECO_REPORTS)/synth.rpt

# the patch: the changed registers' cones of the new netlist, as edits of the routed one
ECO_LEFS = $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_LIBS = $(addprefix --lib ,$(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))))
ECO_EDITS := $(ECO_TILE)/edits.tcl

$(ECO_KEYS)/edits.key: $(ECO_KEYS)/synth.key build/lane_tile/keys/12_finish.key FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $(filter-out FORCE,$^) scripts/flow/eco_patch.py $(ECO_REGISTER_FILE)

$(ECO_EDITS): $(ECO_KEYS)/edits.key | $(ECO_NETLIST) $(ECO_START).odb
	$(PYTHON) scripts/flow/eco_patch.py --old $(ECO_START).v --new $(ECO_NETLIST) $(ECO_LEFS) $(ECO_LIBS) \
		$(addprefix --register ,$(ECO_REGISTERS)) --tcl $@ --report $(ECO_REPORTS)/patch.rpt

# keep-outs around the top's own shapes over every copy of the tile, which the top routed
# against the released abstract and keeps
ECO_KEEPOUT := $(ECO_TILE)/keepout.tcl
ECO_KEEPOUT_INPUTS := build/lane_tile/views/lane_tile.lef $(ECO_START).gds build/bert_top/final.gds

$(ECO_KEEPOUT): $(ECO_KEEPOUT_INPUTS) scripts/flow/eco_keepout.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/flow/eco_keepout.py --lef $(word 1,$(ECO_KEEPOUT_INPUTS)) --gds $(ECO_START).gds \
		--top-gds build/bert_top/final.gds --top-cell bert_top --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--macro $(TILE) --layers M2-M6 --tcl $@

# placement, routing and repair of the patch, then fill and outputs as in the tile's last stage
ECO_ENV = FLOW_LEVEL=$(TILE) FLOW_SETTINGS=$(TILE_SETTINGS) FLOW_SDC=$(TILE_SDC) FLOW_BUILD=$(ECO_TILE) \
	FLOW_REPORTS=$(ECO_REPORTS) FLOW_THREADS=$(LAYOUT_THREADS) PYTHON=$(PYTHON)

$(ECO_KEYS)/eco.key: $(ECO_KEYS)/edits.key $(ECO_KEEPOUT) FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $< $(ECO_KEEPOUT) flow/$(TILE)/eco.tcl flow/common/eco.tcl flow/$(TILE)/eco_settings.tcl tools/layout/eco_restore.tcl $(FLOW_TOOL_HOOKS) $(TILE_COMMON)

$(ECO_TILE)/eco.odb: $(ECO_KEYS)/eco.key | $(ECO_EDITS)
	$(ECO_ENV) FLOW_IN=$(ECO_START).odb FLOW_OUT=$@ ECO_EDITS=$(ECO_EDITS) ECO_KEEPOUT=$(ECO_KEEPOUT) \
	$(call layout,flow/$(TILE)/eco.tcl,$(ECO_LOGS)/eco.log) || { rm -f $@; tail -20 $(ECO_LOGS)/eco.log; exit 1; }
	@$(call layout_log_check,$(ECO_LOGS)/eco.log) || { rm -f $@; exit 1; }
	@grep '^eco' $(ECO_LOGS)/eco.log

$(ECO_KEYS)/final.key: $(ECO_KEYS)/eco.key FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $< flow/$(TILE)/finish.tcl flow/common/checks.tcl $(TILE_COMMON)

$(ECO_TILE)/final.odb: $(ECO_KEYS)/final.key | $(ECO_TILE)/eco.odb
	$(ECO_ENV) FLOW_IN=$(ECO_TILE)/eco.odb FLOW_OUT=$@ \
	$(call layout,flow/$(TILE)/finish.tcl,$(ECO_LOGS)/final.log) || { rm -f $@; tail -20 $(ECO_LOGS)/final.log; exit 1; }
	@$(call layout_log_check,$(ECO_LOGS)/final.log) || { rm -f $@; exit 1; }

$(ECO_KEYS)/gds.key: $(ECO_KEYS)/final.key FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $< scripts/flow/gds_merge.py

$(ECO_TILE)/final.gds: $(ECO_KEYS)/gds.key | $(ECO_TILE)/final.odb
	$(KLAYOUT_PYTHON) scripts/flow/gds_merge.py --def $(ECO_TILE)/final.def $(TILE_GDS_INPUTS) --top $(TILE) --out $@ \
		> $(ECO_LOGS)/gds_merge.log 2>&1 || { tail $(ECO_LOGS)/gds_merge.log; rm -f $@; exit 1; }

.PHONY: eco eco-synth eco-edits
eco-synth: $(ECO_NETLIST)
eco-edits: $(ECO_EDITS)
eco: $(ECO_TILE)/final.odb $(ECO_TILE)/final.gds

CLEAN_DIRS += $(ECO_TILE)

# the abstract that the top reads: the written one with the released abstract's gaps around the
# top's routes opened again, where the tile draws no metal within a spacing of them
ECO_ABSTRACT := $(ECO_TILE)/views/lane_tile.carved.lef

# the top of release 1.0, unchanged, with the changed tile's layout merged in
ECO_TOP := build/bert_top_eco
ECO_TOP_GDS_INPUTS = --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	--lef $(abspath $(ECO_ABSTRACT)) --gds $(abspath $(ECO_TILE)/final.gds) --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	--allow-empty fakeram_256x64

$(ECO_TOP)/final.def $(ECO_TOP)/final.v: $(ECO_TOP)/final.%: build/bert_top/final.odb
	@mkdir -p $(@D)
	cp build/bert_top/final.$* $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_TILE)/final.gds $(ECO_ABSTRACT) scripts/flow/gds_merge.py
	@mkdir -p $(ECO_TOP)/logs
	$(KLAYOUT_PYTHON) scripts/flow/gds_merge.py --def $(ECO_TOP)/final.def $(ECO_TOP_GDS_INPUTS) --top bert_top --out $@ \
		> $(ECO_TOP)/logs/gds_merge.log 2>&1 || { tail $(ECO_TOP)/logs/gds_merge.log; rm -f $@; exit 1; }

.PHONY: eco-top
eco-top: $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.gds

CLEAN_DIRS += $(ECO_TOP)

# views of the changed tile, each corner in a session of its own, as for release 1.0
ECO_VIEWS := $(ECO_TILE)/views
ECO_VIEW_SDC := $(ECO_VIEWS)/lane_tile.func.sdc
ECO_VIEW_SPEF := $(ECO_VIEWS)/lane_tile.spef

$(ECO_KEYS)/views.key: $(ECO_KEYS)/final.key FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $< flow/lane_tile/views.tcl constraints/lane_tile/func.sdc flow/common/platform.tcl flow/common/extract.tcl

$(ECO_VIEW_SDC): $(ECO_KEYS)/views.key
	@mkdir -p $(ECO_VIEWS)
	grep -v '^set_driving_cell' constraints/lane_tile/func.sdc > $@

$(ECO_VIEW_SPEF): $(ECO_KEYS)/views.key | $(ECO_TILE)/final.odb
	@mkdir -p $(ECO_VIEWS)
	EXTRACT_DEF=$(ECO_TILE)/final.def EXTRACT_MACRO_LEFS= EXTRACT_OUT=$@ \
	$(EXTRACTION) flow/common/extract.tcl > $(ECO_LOGS)/views_extract.log 2>&1 || { tail -20 $(ECO_LOGS)/views_extract.log; rm -f $@; exit 1; }
	@! grep -E '^\[ERROR' $(ECO_LOGS)/views_extract.log || { rm -f $@; exit 1; }

$(ECO_VIEWS)/lane_tile_%.lib: $(ECO_KEYS)/views.key | $(ECO_TILE)/final.odb $(ECO_VIEW_SDC) $(ECO_VIEW_SPEF)
	FLOW_LEVEL=lane_tile FLOW_SETTINGS=$(TILE_SETTINGS) FLOW_IN=$(ECO_TILE)/final.odb FLOW_VIEWS=$(ECO_VIEWS) \
	FLOW_VIEW_SDC=$(ECO_VIEW_SDC) FLOW_SPEF=$(ECO_VIEW_SPEF) FLOW_CORNER=$(shell echo $* | tr a-z A-Z) FLOW_THREADS=$(LAYOUT_THREADS) \
	$(call layout,flow/lane_tile/views.tcl,$(ECO_LOGS)/views_$*.log) || { tail -20 $(ECO_LOGS)/views_$*.log; rm -f $@; exit 1; }

$(ECO_VIEWS)/lane_tile.lef $(ECO_VIEWS)/lane_tile.v $(ECO_VIEWS)/lane_tile.sdc: $(ECO_VIEWS)/lane_tile_tt.lib ;

ECO_VIEW_FILES := $(foreach corner,ss tt ff,$(ECO_VIEWS)/lane_tile_$(corner).lib) $(ECO_VIEWS)/lane_tile.lef

$(ECO_ABSTRACT): $(ECO_VIEWS)/lane_tile.lef $(ECO_TILE)/final.gds build/bert_top/final.gds build/lane_tile/views/lane_tile.lef \
		scripts/flow/abstract_carve.py
	$(KLAYOUT_PYTHON) scripts/flow/abstract_carve.py --lef $< --released build/lane_tile/views/lane_tile.lef \
		--gds $(ECO_TILE)/final.gds --top-gds build/bert_top/final.gds \
		--top-cell bert_top --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --macro $(TILE) --layers M2-M6 --out $@ \
		> $(ECO_LOGS)/abstract_carve.log || { cat $(ECO_LOGS)/abstract_carve.log; rm -f $@; exit 1; }
	cat $(ECO_LOGS)/abstract_carve.log

# the same with a box of tile metal drawn under one of the top's M6 shapes must fail
.PHONY: eco-abstract-fault
eco-abstract-fault: $(ECO_VIEWS)/lane_tile.lef $(ECO_TILE)/final.gds
	! $(KLAYOUT_PYTHON) scripts/flow/abstract_carve.py --lef $< --released build/lane_tile/views/lane_tile.lef \
		--gds $(ECO_TILE)/final.gds --top-gds build/bert_top/final.gds \
		--top-cell bert_top --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --macro $(TILE) --layers M2-M6 --plant M6 \
		--out $(ECO_VIEWS)/lane_tile.fault.lef > $(ECO_LOGS)/abstract_fault.log
	grep -q '^ABSTRACT CARVE FAIL' $(ECO_LOGS)/abstract_fault.log
	@tail -n 1 $(ECO_LOGS)/abstract_fault.log

# the abstract that the top was built with: its size and pins must not change
$(ECO_REPORTS)/abstract.rpt: $(ECO_ABSTRACT) build/lane_tile/views/lane_tile.lef
	if cmp -s $^; then \
		echo "lane_tile.lef of the change equals release 1.0's byte for byte" > $@; \
	else \
		diff <(sed '/^  OBS/,/^  END *$$/d' $<) <(sed '/^  OBS/,/^  END *$$/d' $(word 2,$^)) \
			|| { echo "lane_tile.lef of the change differs from release 1.0's outside its obstructions"; exit 1; }; \
		echo "lane_tile.lef of the change differs from release 1.0's in its obstructions only" \
			"($$(diff $^ | grep -c '^[<>]') lines differ); size, pins and pin shapes are equal" > $@; \
	fi
	cat $@

.PHONY: eco-views
eco-views: $(ECO_VIEW_FILES) $(ECO_REPORTS)/abstract.rpt

# sign-off of release 1.1; make signoff reaches these after release 1.0's runs and checks
ECO_TILE_SIGNOFF_RUN := build/signoff/lane_tile_eco
ECO_TOP_SIGNOFF_RUN := build/signoff/bert_top_eco

.PHONY: eco-tile-signoff eco-top-signoff eco-signoff-checks eco-checks eco-handoff-sims

eco-tile-signoff: eco eco-views eco-equiv
	$(SIGNOFF) run signoff/lane_tile_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(ECO_TILE_SIGNOFF_RUN)

# [frozen] starts from release 1.0's top as sign-off exports it (top-frozen-start)
eco-top-signoff: eco-tile-signoff eco-top top-frozen-start
	$(SIGNOFF) run signoff/bert_top_eco.toml -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(ECO_TOP_SIGNOFF_RUN)

# the project's own checks on the 1.1 layouts, netlists and patched RTL, in folders of their own;
# the formal proofs and the settling runs cover units and a bridge that the change leaves alone
ECO_CHECK_VARS = CHECK_DIR=build/checks_eco HANDOFF_DIR=build/handoff_eco CHECK_RTL_STEPS= \
	TILE_SIGNOFF_RUN=$(ECO_TILE_SIGNOFF_RUN) TOP_SIGNOFF_RUN=$(ECO_TOP_SIGNOFF_RUN) \
	CHECK_TILE_VIEWS=$(ECO_VIEWS) CHECK_TILE_ABSTRACT=$(ECO_ABSTRACT) TILE_MODEL_SCRATCH=build/tile_model_eco \
	CHECK_TILE_RTL="$(call design_files,designs/lane_tile_eco.json)" CHECK_TOP_RTL="$(call design_files,designs/bert_top_eco.json)"

eco-checks: eco-clearance eco-clearance-fault eco-abstract-fault | $(ECO_SRC)/applied
	$(MAKE) checks $(ECO_CHECK_VARS)

eco-handoff-sims:
	$(MAKE) handoff-sims $(ECO_CHECK_VARS)

eco-signoff-checks: eco-top-signoff
	$(MAKE) eco-checks
	$(MAKE) eco-handoff-sims

SIGNOFF_TARGETS += eco-top-signoff eco-signoff-checks
CLEAN_DIRS += build/checks_eco build/handoff_eco build/tile_model_eco

# the top's deck on two further draws of its windows, on the 1.1 layout
ECO_DRC_SEEDS := 2 3

ECO_DRC_SEED_TARGETS := $(addprefix eco-top-drc-seed,$(ECO_DRC_SEEDS))

.PHONY: eco-top-drc-seeds $(ECO_DRC_SEED_TARGETS)
eco-top-drc-seeds: $(ECO_DRC_SEED_TARGETS)

# after the 1.0 top's run, so that they take no slot from the sign-off runs' chains
$(ECO_DRC_SEED_TARGETS): eco-top-drc-seed%: eco-top top-signoff
	$(SIGNOFF) run signoff/bert_top_eco.toml --only drc --seed $* -j $(SIGNOFF_CORES) --out build/signoff/bert_top_eco_drc_seed$*

SIGNOFF_TARGETS += eco-top-drc-seeds

# shapes that the change adds to the tile against the top's own shapes over each copy, and the
# same with one of the top's shapes drawn into the tile, which must fail
ECO_CLEARANCE := $(KLAYOUT_PYTHON) scripts/checks/tile_clearance.py --old build/lane_tile/12_finish.gds \
	--new $(ECO_TILE)/final.gds --top $(ECO_TOP)/final.gds --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--tile lane_tile --top-cell bert_top

.PHONY: eco-clearance eco-clearance-fault
eco-clearance: $(ECO_TOP)/final.gds
	@mkdir -p $(ECO_REPORTS)
	$(ECO_CLEARANCE) > $(ECO_REPORTS)/clearance.rpt; status=$$?; cat $(ECO_REPORTS)/clearance.rpt; exit $$status

eco-clearance-fault: $(ECO_TOP)/final.gds
	@mkdir -p $(ECO_REPORTS)
	! $(ECO_CLEARANCE) --plant M6 > $(ECO_REPORTS)/clearance_fault.rpt
	grep -q '^TILE CLEARANCE FAIL' $(ECO_REPORTS)/clearance_fault.rpt
	@tail -n 1 $(ECO_REPORTS)/clearance_fault.rpt
