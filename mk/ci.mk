# continuous integration and sign-off

SIGNOFF ?= signoff
# three recipes at a time (SIGNOFF_JOBS) on five cores each fill the machine's fifteen
SIGNOFF_CORES ?= 5
# the top's runs are the long pole of make signoff
TOP_SIGNOFF_CORES ?= 5
CI_OUT := build/ci
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_CORES ?= 4

.PHONY: ci ci-function-tile ci-function-top ci-function-tile-eco ci-function-top-eco ci-function-tile-fix \
	ci-function-top-fix ci-early-tile ci-early-top top-signoff top-frozen-start signoff-checks

# the longest chains first, so that they take the first slots: the top's function checks of the frozen
# RTL and of the newest release's (about 20 minutes each), then the tile's flow to its views and the
# top's placement; make signoff runs the function checks of every release
ci: ci-function-top ci-function-top-fix ci-early-top ci-function-tile ci-function-tile-fix tile-ci ci-early-tile top-ci \
	model-test model-test-eco model-test-fix formal sim-settling

ci-function-tile:
	$(SIGNOFF) run signoff/lane_tile.toml -j $(CI_CORES) --only $(CI_CHECKS) --out $(CI_OUT)/function_tile

ci-function-top:
	$(SIGNOFF) run signoff/bert_top.toml -j $(CI_CORES) --only $(CI_CHECKS) --out $(CI_OUT)/function_top

# release 1.1: the same checks on the patched RTL, bench, cases and model
ci-function-tile-eco: eco-src
	$(SIGNOFF) run signoff/lane_tile_eco.toml -j $(CI_CORES) --only $(CI_CHECKS) --out $(CI_OUT)/function_tile_eco

ci-function-top-eco: eco-src
	$(SIGNOFF) run signoff/bert_top_eco.toml -j $(CI_CORES) --only $(CI_CHECKS) --out $(CI_OUT)/function_top_eco

# release 1.4: the same checks on the mended RTL and the bench with the directed tests of the mends
ci-function-tile-fix: fix-src
	$(SIGNOFF) run signoff/lane_tile_fix.toml -j $(CI_CORES) --only $(CI_CHECKS) --out $(CI_OUT)/function_tile_fix

ci-function-top-fix: fix-src
	$(SIGNOFF) run signoff/bert_top_fix.toml -j $(CI_CORES) --only $(CI_CHECKS) --out $(CI_OUT)/function_top_fix

ci-early-tile: tile-ci
	$(SIGNOFF) run signoff/lane_tile.toml --early $(TILE_CI_DEF) --out $(CI_OUT)/early_tile

ci-early-top: top-ci
	$(SIGNOFF) run signoff/bert_top.toml --early $(TOP_CI_DEF) --out $(CI_OUT)/early_top

# whole sign-off of the top, after the tile's own (tile-signoff), then the project's checks
top-signoff: tile-signoff top
	$(SIGNOFF) run signoff/bert_top.toml -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/bert_top

# the database that the 1.1 and 1.2 tops are frozen against: release 1.0's top as sign-off exports it,
# written by a run of the placement check alone (seconds), so that those runs need not wait for the
# whole 1.0 run; its final.odb was byte for byte that of the whole run of e13825f
TOP_FROZEN_START := build/signoff/bert_top_start

top-frozen-start: top
	$(SIGNOFF) run signoff/bert_top.toml --only placement -j 1 --out $(TOP_FROZEN_START)
	@test -f $(TOP_FROZEN_START)/layout/final.odb || { echo "FAIL no $(TOP_FROZEN_START)/layout/final.odb"; exit 2; }

signoff-checks: top-signoff
	$(MAKE) checks
	$(MAKE) handoff-sims handoff-tile handoff-top

SIGNOFF_TARGETS += top-signoff signoff-checks

# the release bars on the layouts that make signoff built; an open item fails them
RELEASE_OUT := build/release

.PHONY: release
release: top-frozen-start scan-tile-frozen-start scan-top-frozen-start
	$(SIGNOFF) run signoff/lane_tile.toml --release -j 8 --out $(RELEASE_OUT)/lane_tile
	$(SIGNOFF) run signoff/bert_top.toml --release -j 8 --out $(RELEASE_OUT)/bert_top
	$(SIGNOFF) run signoff/lane_tile_eco.toml --release -j 8 --out $(RELEASE_OUT)/lane_tile_eco
	$(SIGNOFF) run signoff/bert_top_eco.toml --release -j 8 --out $(RELEASE_OUT)/bert_top_eco
	$(SIGNOFF) run signoff/lane_tile_vt.toml --release -j 8 --out $(RELEASE_OUT)/lane_tile_vt
	$(SIGNOFF) run signoff/bert_top_vt.toml --release -j 8 --out $(RELEASE_OUT)/bert_top_vt
	$(SIGNOFF) run signoff/lane_tile_scan.toml --release -j 8 --out $(RELEASE_OUT)/lane_tile_scan
	$(SIGNOFF) run signoff/bert_top_scan.toml --release -j 8 --out $(RELEASE_OUT)/bert_top_scan
	$(SIGNOFF) run signoff/lane_tile_fix.toml --release -j 8 --out $(RELEASE_OUT)/lane_tile_fix
	$(SIGNOFF) run signoff/bert_top_fix.toml --release -j 8 --out $(RELEASE_OUT)/bert_top_fix
