# continuous integration and sign-off

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
# the top's runs are the long pole of make signoff
TOP_SIGNOFF_CORES ?= 6
CI_OUT := build/ci
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_CORES ?= 4

.PHONY: ci ci-function-tile ci-function-top ci-function-tile-eco ci-function-top-eco ci-early-tile ci-early-top \
	top-signoff signoff-checks

ci: model-test model-test-eco formal sim-settling ci-function-tile ci-function-top ci-function-tile-eco ci-function-top-eco \
	tile-ci ci-early-tile top-ci ci-early-top

ci-function-tile:
	$(SIGNOFF) run signoff/lane_tile.toml -j $(CI_CORES) --only $(CI_CHECKS) --out $(CI_OUT)/function_tile

ci-function-top:
	$(SIGNOFF) run signoff/bert_top.toml -j $(CI_CORES) --only $(CI_CHECKS) --out $(CI_OUT)/function_top

# release 1.1: the same checks on the patched RTL, bench, cases and model
ci-function-tile-eco: eco-src
	$(SIGNOFF) run signoff/lane_tile_eco.toml -j $(CI_CORES) --only $(CI_CHECKS) --out $(CI_OUT)/function_tile_eco

ci-function-top-eco: eco-src
	$(SIGNOFF) run signoff/bert_top_eco.toml -j $(CI_CORES) --only $(CI_CHECKS) --out $(CI_OUT)/function_top_eco

ci-early-tile: tile-ci
	$(SIGNOFF) run signoff/lane_tile.toml --early $(TILE_CI_DEF) --out $(CI_OUT)/early_tile

ci-early-top: top-ci
	$(SIGNOFF) run signoff/bert_top.toml --early $(TOP_CI_DEF) --out $(CI_OUT)/early_top

# whole sign-off of the top, after the tile's own (tile-signoff), then the project's checks
top-signoff: tile-signoff top
	$(SIGNOFF) run signoff/bert_top.toml -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/bert_top

signoff-checks: top-signoff
	$(MAKE) checks
	$(MAKE) handoff-sims handoff-tile handoff-top

SIGNOFF_TARGETS += top-signoff signoff-checks

# the release bars on the layouts that make signoff built; an open item fails them
RELEASE_OUT := build/release

.PHONY: release
release:
	$(SIGNOFF) run signoff/lane_tile.toml --release -j 8 --out $(RELEASE_OUT)/lane_tile
	$(SIGNOFF) run signoff/bert_top.toml --release -j 8 --out $(RELEASE_OUT)/bert_top
	$(SIGNOFF) run signoff/lane_tile_eco.toml --release -j 8 --out $(RELEASE_OUT)/lane_tile_eco
	$(SIGNOFF) run signoff/bert_top_eco.toml --release -j 8 --out $(RELEASE_OUT)/bert_top_eco
	$(SIGNOFF) run signoff/lane_tile_vt.toml --release -j 8 --out $(RELEASE_OUT)/lane_tile_vt
	$(SIGNOFF) run signoff/bert_top_vt.toml --release -j 8 --out $(RELEASE_OUT)/bert_top_vt
