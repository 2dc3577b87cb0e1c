# ============================================================================
# Makefile -- project targets: tests, flow, sign-off
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

BUILD       ?= build
NUM_THREADS ?= 4
CORES       ?= 8
LEVELS       = xrf_tile xrf_top

SIGNOFF      = signoff run -j $(CORES)

.PHONY: ci test model bench mutants tile-place top-synth early floorplan-check clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: test

test: model bench tile-place top-synth early floorplan-check

# ----------------------------------------------------------------------------
# Reference model and bench
# ----------------------------------------------------------------------------

# The committed cases must be what their generator writes today.
model:
	python3 model/xrf_model.py --self-test
	python3 tests/cases/make_cases.py >/dev/null
	git diff --exit-code --stat -- tests/cases

bench:
	$(foreach level,$(LEVELS),$(SIGNOFF) signoff/$(level).toml --only lock,design,bench --out $(BUILD)/signoff/$(level).bench &&) true

mutants:
	$(foreach level,$(LEVELS),$(SIGNOFF) signoff/$(level).toml --only mutants --out $(BUILD)/signoff/$(level).mutants &&) true

# ----------------------------------------------------------------------------
# Flow through placement
# ----------------------------------------------------------------------------

tile-place:
	$(MAKE) -C flow LEVEL=xrf_tile BUILD=$(abspath $(BUILD)) NUM_THREADS=$(NUM_THREADS) place views image

top-synth:
	$(MAKE) -C flow LEVEL=xrf_top BUILD=$(abspath $(BUILD)) NUM_THREADS=$(NUM_THREADS) synth

early: tile-place top-synth
	$(SIGNOFF) signoff/xrf_tile.toml --early $(BUILD)/xrf_tile/place.odb --out $(BUILD)/signoff/xrf_tile.early
	$(SIGNOFF) signoff/xrf_top.toml --early $(BUILD)/xrf_top/synth.v --out $(BUILD)/signoff/xrf_top.early

# The floorplan and scan targets, then the same check on a damaged copy,
# which must fail on exactly the rules that the damage breaks.
TILE_OUT     = $(abspath $(BUILD))/xrf_tile
CHECK_TILE   = CHECK_LEVEL=xrf_tile CHECK_START_DB=$(TILE_OUT)/floorplan.odb CHECK_SETTINGS=flow/xrf_tile.mk
OPENROAD     = openroad -no_init -no_splash -threads $(NUM_THREADS) -exit

floorplan-check: tile-place
	$(CHECK_TILE) CHECK_DB=$(TILE_OUT)/place.odb $(OPENROAD) checks/floorplan.tcl
	DAMAGE_DB=$(TILE_OUT)/place.odb DAMAGE_OUT=$(TILE_OUT)/damaged.odb $(OPENROAD) checks/floorplan_damage.tcl
	! $(CHECK_TILE) CHECK_DB=$(TILE_OUT)/damaged.odb $(OPENROAD) checks/floorplan.tcl >$(TILE_OUT)/damaged.log
	grep -q '^FAIL  sensor/no_cells' $(TILE_OUT)/damaged.log
	grep -q '^FAIL  pins/sides' $(TILE_OUT)/damaged.log
	@echo "floorplan check: passes on the placed tile, fails on the damaged copy"

clean:
	rm -rf $(BUILD)/xrf_tile $(BUILD)/xrf_top $(BUILD)/signoff
