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

.PHONY: ci test model faults bench mutants tile-place top-synth early floorplan-check scan-check scan-check-damaged top-scan-check clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: test

# The cases come first, since the benches read them, and the planted faults
# next, while the build folder that their copies take holds no stage that is
# being written. The simulations and the flow through placement then run
# side by side.
test: model faults
	$(MAKE) -j 3 --output-sync=target test-parts

.PHONY: test-parts
test-parts: bench mutants tile-place top-synth early floorplan-check scan-check

# ----------------------------------------------------------------------------
# Reference model and bench
# ----------------------------------------------------------------------------

# The committed cases must be what their generator writes today.
model:
	python3 model/xrf_model.py --self-test
	python3 tests/cases/make_cases.py >/dev/null
	git diff --exit-code --stat -- tests/cases

bench:
	$(foreach level,$(LEVELS),$(SIGNOFF) signoff/$(level).toml --only lock,design,bench,coverage --out $(BUILD)/signoff/$(level).bench &&) true

# Each [[fault]] of the top's configuration, planted in a copy of the
# project, must fail the item that it names.
faults:
	$(SIGNOFF) signoff/xrf_top.toml --only faults --out $(BUILD)/signoff/xrf_top.faults

mutants:
	$(foreach level,$(LEVELS),$(SIGNOFF) signoff/$(level).toml --only mutants --out $(BUILD)/signoff/$(level).mutants &&) true

# ----------------------------------------------------------------------------
# Flow through placement
# ----------------------------------------------------------------------------

# The views come from the placed tile here, so that the top's synthesis and
# early check need no routed tile.
tile-place:
	$(MAKE) -C flow LEVEL=xrf_tile BUILD=$(abspath $(BUILD)) NUM_THREADS=$(NUM_THREADS) VIEW_SOURCE=place place views image

top-synth: tile-place
	$(MAKE) -C flow LEVEL=xrf_top BUILD=$(abspath $(BUILD)) NUM_THREADS=$(NUM_THREADS) TILE_VIEW_SOURCE=place synth

early: tile-place top-synth
	$(SIGNOFF) signoff/xrf_tile.toml --early $(BUILD)/xrf_tile/place.odb --out $(BUILD)/signoff/xrf_tile.early
	$(SIGNOFF) signoff/xrf_top.toml --early $(BUILD)/xrf_top/synth.v -D tile_views=place --out $(BUILD)/signoff/xrf_top.early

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

# SCAN_STAGE=final takes the routed databases, which must be built already.
SCAN_STAGE ?= place

scan-check: $(if $(filter place,$(SCAN_STAGE)),tile-place)
	$(SCAN_TILE) SCAN_DB=$(TILE_OUT)/$(SCAN_STAGE).odb SCAN_OUT=$(TILE_OUT)/scan_shift tclsh checks/scan_shift.tcl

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
	SCAN_LEVEL=xrf_top SCAN_DB=$(TOP_OUT)/$(SCAN_STAGE).odb SCAN_CHAINS=$(TOP_OUT)/reports/place/scan_chains.txt \
	  SCAN_TILE_DB=$(TILE_OUT)/$(SCAN_STAGE).odb SCAN_TILE_CHAINS=$(TILE_OUT)/reports/place/scan_chains.txt \
	  SCAN_OUT=$(TOP_OUT)/scan_shift tclsh checks/scan_shift.tcl

# ----------------------------------------------------------------------------
# Four-state reset simulation and reset structure
# ----------------------------------------------------------------------------

# The synthesized netlists of both levels by default, which these targets
# build. NETLIST_TOP and NETLIST_TILE name others, such as the routed ones,
# which must be built already.
NETLIST_TOP    ?= $(TOP_OUT)/synth.v
NETLIST_TILE   ?= $(TILE_OUT)/synth.v
RESET_BUILDS    = $(if $(filter $(TOP_OUT)/synth.v,$(abspath $(NETLIST_TOP))),tile-place top-synth)
RESET_SIM       = RESET_NETLIST_TILE=$(abspath $(NETLIST_TILE)) tclsh checks/reset_sim.tcl
RESET_STRUCTURE = STRUCTURE_TILE_VIEWS=$(TILE_OUT)/views/$(if $(RESET_BUILDS),place,final) $(OPENROAD) checks/reset_structure.tcl

.PHONY: reset-check reset-check-damaged reset-structure-check

reset-check: $(RESET_BUILDS)
	RESET_NETLIST_TOP=$(abspath $(NETLIST_TOP)) RESET_OUT=$(TOP_OUT)/reset_sim $(RESET_SIM)

# The bad input is a copy of the top netlist whose first exchange settling
# flop takes a constant, so the exchange logic never sees its reset.
reset-check-damaged: $(RESET_BUILDS)
	DAMAGE_NETLIST=$(abspath $(NETLIST_TOP)) DAMAGE_OUT=$(TOP_OUT)/reset_damaged.v tclsh checks/reset_damage.tcl
	! RESET_NETLIST_TOP=$(TOP_OUT)/reset_damaged.v RESET_OUT=$(TOP_OUT)/reset_sim_damaged $(RESET_SIM) \
	  >$(TOP_OUT)/reset_damaged.log
	grep -qE '^FAIL  power-up/released +ports .*unknown:.* rd0_req_ready' $(TOP_OUT)/reset_damaged.log
	grep -qE '^FAIL  power-up/released +u_tile0 .*unknown:.* u_tile0.tile_live' $(TOP_OUT)/reset_damaged.log
	! grep -q '^FAIL  setup ' $(TOP_OUT)/reset_damaged.log
	@echo "reset check: fails on the damaged copy, with the read ports and tiles unknown after reset"

# The top's synchronizers, then a copy with the root gate's enable on the
# first exchange synchronizer flop, which must fail on that load and on the
# flops behind the gate.
reset-structure-check: $(RESET_BUILDS)
	STRUCTURE_NETLIST=$(abspath $(NETLIST_TOP)) $(RESET_STRUCTURE) >$(TOP_OUT)/reset_structure.log \
	  || { grep -E '^(PASS|FAIL|INFO|Error)' $(TOP_OUT)/reset_structure.log; exit 1; }
	grep -E '^(PASS|FAIL|INFO|reset structure)' $(TOP_OUT)/reset_structure.log
	DAMAGE_NETLIST=$(abspath $(NETLIST_TOP)) DAMAGE_OUT=$(TOP_OUT)/structure_damaged.v \
	  tclsh checks/reset_structure_damage.tcl
	! STRUCTURE_NETLIST=$(TOP_OUT)/structure_damaged.v $(RESET_STRUCTURE) >$(TOP_OUT)/structure_damaged.log
	grep -q '^FAIL  exch/first_stage .*u_root_gate.u_cell/ENA' $(TOP_OUT)/structure_damaged.log
	grep -q '^FAIL  resets/gates .*behind u_root_gate.u_cell' $(TOP_OUT)/structure_damaged.log
	@echo "reset structure check: passes on the top netlist, fails on the damaged copy"

# ----------------------------------------------------------------------------
# Targets that signoff does not measure
# ----------------------------------------------------------------------------

# SLVT share, tile channels and the tile's final utilization from the final
# databases, the summed IR drop from both levels' sign-off reports, and the
# idle and partial-load ratios from both levels' power runs. Every script
# runs, and the target fails after them if any of them failed.
TILE_FINAL    ?= $(TILE_OUT)/final.odb
TOP_FINAL     ?= $(TOP_OUT)/final.odb
REPORTS       ?= $(abspath $(BUILD))/signoff
TARGETS_OUT    = $(abspath $(BUILD))/targets
REPORT_CHECK   = python3 checks/report_targets.py
IR_REPORTS     = --top $(REPORTS)/xrf_top/report.json --tile $(REPORTS)/xrf_tile/report.json
POWER_REPORTS  = --full $(REPORTS)/xrf_top/report.json --idle $(REPORTS)/xrf_top.idle/report.json \
                 --partial $(REPORTS)/xrf_top.partial/report.json \
                 --tile-full $(REPORTS)/xrf_tile/report.json --tile-idle $(REPORTS)/xrf_tile.idle/report.json \
                 --tile-partial $(REPORTS)/xrf_tile.partial/report.json

.PHONY: power-loads targets targets-damaged

# The power and static drop checks of both levels on the idle and
# partial-load bench runs, each over the window that the run prints. Full
# load comes from each level's sign-off run. The top's runs count every tile
# at the tile's full-load power, so their drops are upper bounds.
power-loads: power-loads-top power-loads-tile

# Both runs go, and the target fails after them if either failed. In runs
# R17 and R18 the idle run failed on a pending row under which nothing
# failed, and the partial run never started.
power-loads-top:
	failed=0; \
	$(SIGNOFF) signoff/xrf_top.toml --only power,ir -D power_run=idle -D power_from=idle_start_ns \
	  -D power_to=idle_end_ns --out $(REPORTS)/xrf_top.idle || failed=1; \
	$(SIGNOFF) signoff/xrf_top.toml --only power,ir -D power_run=partial -D power_from=partial_start_ns \
	  -D power_to=partial_end_ns --out $(REPORTS)/xrf_top.partial || failed=1; \
	exit $$failed

power-loads-tile:
	failed=0; \
	$(SIGNOFF) signoff/xrf_tile.toml --only power,ir -D power_run=idle -D power_from=idle_start_ns \
	  -D power_to=idle_end_ns --out $(REPORTS)/xrf_tile.idle || failed=1; \
	$(SIGNOFF) signoff/xrf_tile.toml --only power,ir -D power_run=partial -D power_from=partial_start_ns \
	  -D power_to=partial_end_ns --out $(REPORTS)/xrf_tile.partial || failed=1; \
	exit $$failed

targets:
	failed=0; \
	TARGETS_TILE_DB=$(TILE_FINAL) TARGETS_TOP_DB=$(TOP_FINAL) $(OPENROAD) checks/targets.tcl || failed=1; \
	$(REPORT_CHECK) ir $(IR_REPORTS) || failed=1; \
	$(REPORT_CHECK) power $(POWER_REPORTS) || failed=1; \
	exit $$failed

# Each script on bad inputs: the crafted reports, which must be what their
# generator writes today, and copies of the final databases with SLVT cells
# swapped in and u_tile3 moved to leave a 20 um channel. Every power case
# names the tile's reports, so that none falls back to a sign-off run's.
CASES       = tests/cases/targets
CASE_TILES  = --tile-full $(CASES)/tile_full.json --tile-idle $(CASES)/tile_idle.json \
              --tile-partial $(CASES)/tile_partial.json
CASE_POWER  = $(REPORT_CHECK) power --full $(CASES)/top_full.json

targets-damaged:
	python3 $(CASES)/make_reports.py >/dev/null
	git diff --exit-code --stat -- $(CASES)
	mkdir -p $(TARGETS_OUT)
	$(REPORT_CHECK) ir --top $(CASES)/top_full.json --tile $(CASES)/tile_full.json
	! $(REPORT_CHECK) ir --top $(CASES)/top_full_ir_high.json --tile $(CASES)/tile_full.json >$(TARGETS_OUT)/ir_high.log
	grep -q '^FAIL  ir/VDD .*3.050%' $(TARGETS_OUT)/ir_high.log
	grep -q '^PASS  ir/VSS' $(TARGETS_OUT)/ir_high.log
	! $(REPORT_CHECK) ir --top $(CASES)/top_full.json --tile $(CASES)/tile_full_ir_unreadable.json >$(TARGETS_OUT)/ir_unreadable.log
	grep -q '^FAIL  ir/xrf_tile .*drop/VSS does not read' $(TARGETS_OUT)/ir_unreadable.log
	$(CASE_POWER) --idle $(CASES)/top_idle.json --partial $(CASES)/top_partial.json $(CASE_TILES)
	! $(CASE_POWER) --idle $(CASES)/top_idle_high.json --partial $(CASES)/top_partial.json \
	  $(CASE_TILES) >$(TARGETS_OUT)/idle_high.log
	grep -q '^FAIL  power/idle .*20.0% of full load' $(TARGETS_OUT)/idle_high.log
	! $(CASE_POWER) --idle $(CASES)/top_idle.json --partial $(CASES)/top_partial.json \
	  --tile-full $(CASES)/tile_full.json --tile-idle $(CASES)/tile_idle_high.json \
	  --tile-partial $(CASES)/tile_partial.json >$(TARGETS_OUT)/tile_idle_high.log
	grep -q '^FAIL  power/idle .*17.9% of full load' $(TARGETS_OUT)/tile_idle_high.log
	grep -q '^PASS  power/partial ' $(TARGETS_OUT)/tile_idle_high.log
	! $(CASE_POWER) --idle $(CASES)/top_idle_wrong_run.json --partial $(CASES)/top_partial.json \
	  $(CASE_TILES) >$(TARGETS_OUT)/idle_wrong_run.log
	grep -q '^FAIL  power/xrf_top/idle .*not test=idle' $(TARGETS_OUT)/idle_wrong_run.log
	! $(CASE_POWER) --idle $(CASES)/top_idle.json --partial $(CASES)/top_partial_missing.json \
	  $(CASE_TILES) >$(TARGETS_OUT)/partial_missing.log
	grep -q '^FAIL  power/xrf_top/partial .*no figure macro_power_mw' $(TARGETS_OUT)/partial_missing.log
	! $(CASE_POWER) --idle $(CASES)/top_idle.json --partial $(CASES)/top_partial_other_database.json \
	  $(CASE_TILES) >$(TARGETS_OUT)/partial_other_database.log
	grep -q '^FAIL  power/inputs .*final.odb in partial' $(TARGETS_OUT)/partial_other_database.log
	DAMAGE_DB=$(TOP_FINAL) DAMAGE_OUT=$(TARGETS_OUT)/top_damaged.odb DAMAGE_SLVT_PCT=35 DAMAGE_CHANNEL_UM=20 \
	  $(OPENROAD) checks/targets_damage.tcl
	DAMAGE_DB=$(TILE_FINAL) DAMAGE_OUT=$(TARGETS_OUT)/tile_damaged.odb DAMAGE_SLVT_PCT=60 \
	  $(OPENROAD) checks/targets_damage.tcl
	! TARGETS_TILE_DB=$(TILE_FINAL) TARGETS_TOP_DB=$(TARGETS_OUT)/top_damaged.odb \
	  $(OPENROAD) checks/targets.tcl >$(TARGETS_OUT)/top_damaged.log
	grep -q '^FAIL  slvt/xrf_top ' $(TARGETS_OUT)/top_damaged.log
	grep -q '^FAIL  channels/width .*u_tile2-u_tile3 20.000' $(TARGETS_OUT)/top_damaged.log
	! TARGETS_TILE_DB=$(TARGETS_OUT)/tile_damaged.odb TARGETS_TOP_DB=$(TOP_FINAL) \
	  $(OPENROAD) checks/targets.tcl >$(TARGETS_OUT)/tile_damaged.log
	grep -q '^FAIL  slvt/xrf_tile ' $(TARGETS_OUT)/tile_damaged.log
	grep -q '^FAIL  slvt/block ' $(TARGETS_OUT)/tile_damaged.log
	@echo "targets: each script fails on its damaged inputs"

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

# The top linked flat with its eight tiles, in one sta session for each
# corner and mode. The inputs are the netlists and parasitics of the sign-off
# runs of both levels, in which % stands for the corner. FLAT_SOURCE=flow
# takes the flow's final netlists and its one SPEF for every corner instead.
# NO_SPEF=1 is a development run without parasitics, which never passes.
FLAT_SOURCE   ?= signoff
FLAT_OUT      ?= $(abspath $(BUILD))/flat_timing
FLAT_CORNERS  ?= SS FF
FLAT_MODES    ?= func shift
FLAT_THREADS  ?= 3
NO_SPEF       ?= 0

ifeq ($(FLAT_SOURCE),signoff)
FLAT_TOP_NETLIST  ?= $(abspath $(BUILD))/signoff/xrf_top/layout/final.v
FLAT_TILE_NETLIST ?= $(abspath $(BUILD))/signoff/xrf_tile/layout/final.v
FLAT_TOP_SPEF     ?= $(abspath $(BUILD))/signoff/xrf_top/parasitics/%.spef
FLAT_TILE_SPEF    ?= $(abspath $(BUILD))/signoff/xrf_tile/parasitics/%.spef
else ifeq ($(FLAT_SOURCE),flow)
FLAT_TOP_NETLIST  ?= $(TOP_OUT)/final.v
FLAT_TILE_NETLIST ?= $(TILE_OUT)/final.v
FLAT_TOP_SPEF     ?= $(TOP_OUT)/final.spef
FLAT_TILE_SPEF    ?= $(TILE_OUT)/final.spef
else
$(error FLAT_SOURCE is '$(FLAT_SOURCE)', not signoff or flow)
endif

# The standard cells of every flavour and the banks' typical-only view, as
# the flow's settings of the top list them for each corner
FLOW_QUERY = MAKEFLAGS= $(MAKE) -s --no-print-directory -C flow LEVEL=xrf_top BUILD=$(abspath $(BUILD)) flow-value --eval
flat_libs  = $(shell $(FLOW_QUERY) 'flow-value: ; @echo $$(filter-out $$(MACRO_LIBS_$(1)),$$(LIBS_$(1))) $$(BANK_LIB)')

FLAT_RUN = FLAT_OUT=$(FLAT_OUT) FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_MODES="$(FLAT_MODES)" \
           FLAT_THREADS=$(FLAT_THREADS) NO_SPEF=$(NO_SPEF) \
           FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
           FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
           FLAT_TYPICAL_LIBS="$(shell $(FLOW_QUERY) 'flow-value: ; @echo $$(BANK_LIB)')" \
           $(foreach corner,SS TT FF,FLAT_LIBS_$(corner)="$(call flat_libs,$(corner))")

.PHONY: flat-timing flat-timing-damaged

flat-timing:
	$(FLAT_RUN) tclsh checks/flat_timing.tcl

# The bad inputs are a copy of the top's SPEF with the nets into every
# tile's enable pin 1000 times heavier, which must fail the enable path of
# every tile, a copy of the tile's SPEF with every tenth net left out, a
# tile SPEF that is missing, and a copy of the functional SDC whose budgets
# name a clock alone, without the mean arrival's reference.
FLAT_DAMAGED = $(FLAT_OUT)/damaged

flat-timing-damaged:
	mkdir -p $(FLAT_DAMAGED)
	rm -f $(FLAT_DAMAGED)/missing.spef
	DAMAGE_TOP_SPEF=$(subst %,SS,$(FLAT_TOP_SPEF)) DAMAGE_TILE_SPEF=$(subst %,SS,$(FLAT_TILE_SPEF)) \
	  DAMAGE_OUT=$(FLAT_DAMAGED) tclsh checks/flat_timing_damage.tcl
	! $(FLAT_RUN) NO_SPEF=0 FLAT_CORNERS=SS FLAT_MODES=func FLAT_OUT=$(FLAT_DAMAGED)/enable \
	  FLAT_TOP_SPEF=$(FLAT_DAMAGED)/xrf_top_enable.spef tclsh checks/flat_timing.tcl >$(FLAT_DAMAGED)/enable.log
	test $$(grep -cE '^FAIL  SS/func +enable u_tile[0-7] +setup -' $(FLAT_DAMAGED)/enable.log) -eq 8
	! grep -qE '^FAIL  SS/func +(link|parasitics|session) ' $(FLAT_DAMAGED)/enable.log
	! $(FLAT_RUN) NO_SPEF=0 FLAT_CORNERS=SS FLAT_MODES=func FLAT_OUT=$(FLAT_DAMAGED)/sparse \
	  FLAT_TILE_SPEF=$(FLAT_DAMAGED)/xrf_tile_sparse.spef tclsh checks/flat_timing.tcl >$(FLAT_DAMAGED)/sparse.log
	grep -qE '^FAIL  SS/func +parasitics .*loaded nets without parasitics [1-9]' $(FLAT_DAMAGED)/sparse.log
	! $(FLAT_RUN) NO_SPEF=0 FLAT_CORNERS=SS FLAT_MODES=func FLAT_OUT=$(FLAT_DAMAGED)/missing \
	  FLAT_TILE_SPEF=$(FLAT_DAMAGED)/missing.spef tclsh checks/flat_timing.tcl >$(FLAT_DAMAGED)/missing.log
	grep -qE '^FAIL  setup +inputs +FLAT_TILE_SPEF .*missing.spef' $(FLAT_DAMAGED)/missing.log
	mkdir -p $(FLAT_DAMAGED)/constraints
	sed 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' constraints/xrf_top.func.sdc \
	  >$(FLAT_DAMAGED)/constraints/xrf_top.func.sdc
	! $(FLAT_RUN) NO_SPEF=0 FLAT_CORNERS=SS FLAT_MODES=func FLAT_OUT=$(FLAT_DAMAGED)/budgets \
	  FLAT_CONSTRAINTS=$(FLAT_DAMAGED)/constraints tclsh checks/flat_timing.tcl >$(FLAT_DAMAGED)/budgets.log
	grep -qE '^FAIL  SS/func +budgets .* has 0 budget references' $(FLAT_DAMAGED)/budgets.log
	@echo "flat timing: fails on the slow enable nets, the sparse tile SPEF, the missing one and an SDC without budget references"

# ----------------------------------------------------------------------------
# Supply trim of the top's ECO stage on bad marker reports
# ----------------------------------------------------------------------------

# The ECO stage's supply trim (flow/scripts/supply_trim.tcl) on the top's
# routed database, with a marker made up where the router's check finds
# none and with a misspelt report line; each must stop it.
TRIM_DAMAGED = $(abspath $(BUILD))/supply_trim_damaged
TRIM_RUN     = TRIM_DB=$(TOP_OUT)/route.odb SCRIPTS=$(abspath flow/scripts) OUT=$(TRIM_DAMAGED) NUM_THREADS=4 \
               openroad -no_init -no_splash -threads 4 -exit flow/scripts/supply_trim_damaged.tcl

.PHONY: supply-trim-damaged

supply-trim-damaged:
	mkdir -p $(TRIM_DAMAGED)
	! TRIM_CASE=moved $(TRIM_RUN) >$(TRIM_DAMAGED)/moved.log 2>&1
	grep -q 'ERROR FLW-0315.*does not find the route report.s marker' $(TRIM_DAMAGED)/moved.log
	! TRIM_CASE=garbled $(TRIM_RUN) >$(TRIM_DAMAGED)/garbled.log 2>&1
	grep -q 'ERROR FLW-0311.*is not a marker line' $(TRIM_DAMAGED)/garbled.log
	@echo "supply trim: stops on a marker that the rule check does not find and on a misspelt report line"

# ----------------------------------------------------------------------------
# Full build and sign-off
# ----------------------------------------------------------------------------

# Both levels from a clean checkout to GDS, the sign-off command at both
# levels, and the project's own scripts. Detailed routing repeats exactly
# only at a fixed thread count, so each level runs pinned: 14 threads for
# the tile, which has the machine to itself, and 12 for the top, whose build
# shares the machine with the tile's sign-off run (3 jobs). The tile's
# routing ran at 10 threads in runs R07 and R13 and the top's at 12 in runs
# R12 to R16.
TILE_THREADS   ?= 14
TOP_THREADS    ?= 12
TILE_SIGNOFF_J ?= 3
TOP_SIGNOFF_J  ?= 11

# SIGNOFF_RECORD=--record writes both levels' figures to runs/signoff.csv.
SIGNOFF_RECORD ?=
FLOW_MAKE       = $(MAKE) -C flow BUILD=$(abspath $(BUILD))

.PHONY: build-tile build-top build-final signoff signoff-levels signoff-tile power-loads-top power-loads-tile

build-tile:
	$(FLOW_MAKE) NUM_THREADS=$(TILE_THREADS) LEVEL=xrf_tile final views $(TILE_OUT)/final.png

BUILD_TOP = $(FLOW_MAKE) NUM_THREADS=$(TOP_THREADS) LEVEL=xrf_top final $(TOP_OUT)/final.png && \
            cmp $(TOP_OUT)/bumps.toml signoff/xrf_top.bumps.toml

build-top: build-tile
	$(BUILD_TOP)

build-final: build-top

# The tile's run must stand in build/signoff/xrf_tile, where the top's
# levels check looks for it, so BUILD stays at its default here.
signoff-levels: build-final
	failed=0; \
	$(SIGNOFF) signoff/xrf_tile.toml --out $(REPORTS)/xrf_tile || failed=1; \
	$(SIGNOFF) signoff/xrf_top.toml --out $(REPORTS)/xrf_top || failed=1; \
	exit $$failed

# The tile's sign-off run and its two power runs, which read nothing of the
# top, on a tile that is built already.
signoff-tile:
	failed=0; \
	signoff run -j $(TILE_SIGNOFF_J) $(SIGNOFF_RECORD) signoff/xrf_tile.toml --out $(REPORTS)/xrf_tile || failed=1; \
	$(MAKE) power-loads-tile CORES=$(TILE_SIGNOFF_J) || failed=1; \
	exit $$failed

# The tile's sign-off runs go side by side with the top's build, and the
# top's power runs and simulations side by side with its sign-off run; flat
# timing and the targets wait for both levels' runs. Every part runs, and
# the target fails after them if any part failed. A top that fails to build
# stops the parts that read it. The recipe's shell stops at the first
# failing command (-e), so each background part keeps its own exit status
# and writes it to a file, and the waits never stop the recipe: in run R16
# the top's failing sign-off run ended the background part before it wrote
# its status, and the recipe stopped before flat timing and the targets.
signoff: build-tile
	mkdir -p $(REPORTS)
	failed=0; \
	rm -f $(REPORTS)/signoff-tile.rc $(REPORTS)/signoff-top.rc; \
	{ rc=0; $(MAKE) signoff-tile >$(REPORTS)/signoff-tile.log 2>&1 || rc=$$?; \
	  echo $$rc >$(REPORTS)/signoff-tile.rc; } & tile=$$!; \
	built=0; $(BUILD_TOP) || built=1; \
	wait $$tile || true; tail -n 4 $(REPORTS)/signoff-tile.log; \
	[ "$$(cat $(REPORTS)/signoff-tile.rc)" = 0 ] || failed=1; \
	[ $$built = 0 ] || { echo "signoff: the top did not build"; exit 1; }; \
	{ rc=0; signoff run -j $(TOP_SIGNOFF_J) $(SIGNOFF_RECORD) signoff/xrf_top.toml --out $(REPORTS)/xrf_top \
	    >$(REPORTS)/signoff-top.log 2>&1 || rc=$$?; \
	  echo $$rc >$(REPORTS)/signoff-top.rc; } & top=$$!; \
	$(MAKE) power-loads-top CORES=2 || failed=1; \
	$(MAKE) reset-check NETLIST_TOP=$(TOP_OUT)/final.v NETLIST_TILE=$(TILE_OUT)/final.v || failed=1; \
	$(MAKE) reset-structure-check NETLIST_TOP=$(TOP_OUT)/final.v || failed=1; \
	$(MAKE) scan-check SCAN_STAGE=final || failed=1; \
	$(MAKE) top-scan-check SCAN_STAGE=final || failed=1; \
	wait $$top || true; tail -n 4 $(REPORTS)/signoff-top.log; \
	[ "$$(cat $(REPORTS)/signoff-top.rc)" = 0 ] || failed=1; \
	$(MAKE) flat-timing FLAT_THREADS=4 || failed=1; \
	$(MAKE) power-workloads POWER_JOBS=4 || failed=1; \
	$(MAKE) targets || failed=1; \
	exit $$failed

include flow/handoff.mk
include flow/clock.mk
include flow/power.mk

clean:
	rm -rf $(BUILD)/xrf_tile $(BUILD)/xrf_top $(BUILD)/signoff
