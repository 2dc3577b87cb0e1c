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

.PHONY: ci test model bench mutants tile-place top-synth early floorplan-check scan-check scan-check-damaged top-scan-check clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: test

test: model bench mutants tile-place top-synth early floorplan-check scan-check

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

# The views come from the placed tile here, so that the top's synthesis and
# early check need no routed tile.
tile-place:
	$(MAKE) -C flow LEVEL=xrf_tile BUILD=$(abspath $(BUILD)) NUM_THREADS=$(NUM_THREADS) VIEW_SOURCE=place place views image

top-synth:
	$(MAKE) -C flow LEVEL=xrf_top BUILD=$(abspath $(BUILD)) NUM_THREADS=$(NUM_THREADS) synth

early: tile-place top-synth
	$(SIGNOFF) signoff/xrf_tile.toml --early $(BUILD)/xrf_tile/place.odb --out $(BUILD)/signoff/xrf_tile.early
	$(SIGNOFF) signoff/xrf_top.toml --early $(BUILD)/xrf_top/synth.v --out $(BUILD)/signoff/xrf_top.early

# The floorplan and scan targets, then the same check on damaged copies,
# which must fail on the rules that the damage breaks.
TILE_OUT     = $(abspath $(BUILD))/xrf_tile
CHECK_TILE   = CHECK_LEVEL=xrf_tile CHECK_START_DB=$(TILE_OUT)/floorplan.odb CHECK_SETTINGS=flow/xrf_tile.mk
OPENROAD     = openroad -no_init -no_splash -threads $(NUM_THREADS) -exit

floorplan-check: tile-place
	$(CHECK_TILE) CHECK_DB=$(TILE_OUT)/place.odb $(OPENROAD) checks/floorplan.tcl
	DAMAGE_DB=$(TILE_OUT)/place.odb DAMAGE_OUT=$(TILE_OUT)/damaged.odb $(OPENROAD) checks/floorplan_damage.tcl
	! $(CHECK_TILE) CHECK_DB=$(TILE_OUT)/damaged.odb $(OPENROAD) checks/floorplan.tcl >$(TILE_OUT)/damaged.log
	grep -q '^FAIL  sensor/no_cells' $(TILE_OUT)/damaged.log
	grep -q '^FAIL  pins/sides' $(TILE_OUT)/damaged.log
	DAMAGE_DB=$(TILE_OUT)/place.odb DAMAGE_OUT=$(TILE_OUT)/scan_damaged.odb $(OPENROAD) checks/scan_damage.tcl
	! $(CHECK_TILE) CHECK_DB=$(TILE_OUT)/scan_damaged.odb $(OPENROAD) checks/floorplan.tcl >$(TILE_OUT)/scan_damaged_floorplan.log
	grep -q '^FAIL  scan/chain_membership' $(TILE_OUT)/scan_damaged_floorplan.log
	grep -q '^FAIL  scan/chain_balance' $(TILE_OUT)/scan_damaged_floorplan.log
	@echo "floorplan check: passes on the placed tile, fails on the damaged copies"

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

# Every chain of the placed tile. The bad input is a copy with chain 1 ten
# flops short: the shift simulation must fail on that chain alone, and the
# floorplan check on its chain rules. The two simulations take about four
# minutes each, so only the first runs in CI.
SCAN_TILE    = SCAN_LEVEL=xrf_tile SCAN_CHAINS=$(TILE_OUT)/reports/place/scan_chains.txt

scan-check: tile-place
	$(SCAN_TILE) SCAN_DB=$(TILE_OUT)/place.odb SCAN_OUT=$(TILE_OUT)/scan_shift tclsh checks/scan_shift.tcl

scan-check-damaged: tile-place
	DAMAGE_DB=$(TILE_OUT)/place.odb DAMAGE_OUT=$(TILE_OUT)/scan_damaged.odb $(OPENROAD) checks/scan_damage.tcl
	! $(SCAN_TILE) SCAN_DB=$(TILE_OUT)/scan_damaged.odb SCAN_OUT=$(TILE_OUT)/scan_shift_damaged \
	  tclsh checks/scan_shift.tcl >$(TILE_OUT)/scan_damaged.log
	grep -q '^FAIL  chain 1 ' $(TILE_OUT)/scan_damaged.log
	test $$(grep -c '^PASS  chain [023] ' $(TILE_OUT)/scan_damaged.log) -eq 3
	@echo "scan check: fails on chain 1 of the damaged copy alone"

# The top's own chains, and the tile chains through shift registers of their
# lengths, which checks their wiring to the ports. SCAN_TILES=netlist takes
# the tiles' netlists instead. This needs a placed top, which CI doesn't build.
TOP_OUT      = $(abspath $(BUILD))/xrf_top

top-scan-check:
	SCAN_LEVEL=xrf_top SCAN_DB=$(TOP_OUT)/place.odb SCAN_CHAINS=$(TOP_OUT)/reports/place/scan_chains.txt \
	  SCAN_TILE_DB=$(TILE_OUT)/place.odb SCAN_TILE_CHAINS=$(TILE_OUT)/reports/place/scan_chains.txt \
	  SCAN_OUT=$(TOP_OUT)/scan_shift tclsh checks/scan_shift.tcl

clean:
	rm -rf $(BUILD)/xrf_tile $(BUILD)/xrf_top $(BUILD)/signoff
