# ============================================================================
# power.mk -- measured power of each part in each workload
# ============================================================================

# The top's final netlist and its tiles' linked flat at TT with both levels'
# extracted parasitics, on the gate-level bench's activity over the windows
# of the workload, idle and partial runs. The netlists and parasitics are
# those of the two levels' sign-off runs under REPORTS.
WORKLOAD_POWER_OUT ?= $(abspath $(BUILD))/workload_power
POWER_JOBS         ?= 2

power_value = $(shell $(FLOW_QUERY) 'flow-value: ; @echo $(1)')

WORKLOAD_POWER = python3 checks/workload_power.py --out $(WORKLOAD_POWER_OUT) --jobs $(POWER_JOBS) \
                 --top-run $(REPORTS)/xrf_top --tile-run $(REPORTS)/xrf_tile \
                 --cell-libs $(call power_value,$$(filter-out $$(MACRO_LIBS_TT),$$(LIBS_TT))) \
                 --bank-lib $(call power_value,$$(BANK_LIB)) \
                 --bank-model $(call power_value,$$(PLATFORM_DIR))/verilog/fakeram_256x128.v

.PHONY: power-workloads power-workloads-damaged power-maps

power-workloads:
	$(WORKLOAD_POWER)

# Static drop maps of both levels' sign-off runs at full load, worst drop in
# each bin from blue at none to red at the largest
power-maps:
	mkdir -p $(WORKLOAD_POWER_OUT)/maps
	for level in xrf_top xrf_tile; do \
	  for rail in VDD:power VSS:ground; do \
	    map=$(WORKLOAD_POWER_OUT)/maps/$$level.$${rail%%:*}; \
	    python3 checks/workload_power.py map --voltages $(REPORTS)/$$level/ir/$${rail%%:*}.voltage.csv \
	      --rail $${rail##*:} --out $$map.ppm; \
	    convert $$map.ppm -resize 800x -colors 256 PNG8:$$map.png; \
	    rm $$map.ppm; \
	  done; \
	done

# The power ratios of the targets read the measured parts: the flat run's
# report, or the crafted one beside the damaged reports.
targets: export TARGETS_POWER_PARTS = $(WORKLOAD_POWER_OUT)/power.json
targets-damaged: export TARGETS_POWER_PARTS = $(abspath $(CASES))/parts.json
power-workloads-damaged: export TARGETS_POWER_PARTS =

# The composition on crafted parts reports: unkept copies that burn near
# full power at partial load, tile 0 measured apart from the tile's run, a
# flat run on another database, and an idle window at another time.
CASE_RATIOS = $(CASE_POWER) --idle $(CASES)/top_idle.json --partial $(CASES)/top_partial.json $(CASE_TILES)

power-workloads-damaged:
	python3 $(CASES)/make_reports.py >/dev/null
	git diff --exit-code --stat -- $(CASES)
	mkdir -p $(TARGETS_OUT)
	$(CASE_RATIOS) --parts $(CASES)/parts.json
	! $(CASE_RATIOS) >$(TARGETS_OUT)/parts_missing.log
	grep -q '^FAIL  power/parts .*no workload power report' $(TARGETS_OUT)/parts_missing.log
	! $(CASE_RATIOS) --parts $(CASES)/parts_partial_high.json >$(TARGETS_OUT)/parts_partial_high.log
	grep -q '^FAIL  power/partial .*56.9% of full load' $(TARGETS_OUT)/parts_partial_high.log
	grep -q '^PASS  power/idle ' $(TARGETS_OUT)/parts_partial_high.log
	! $(CASE_RATIOS) --parts $(CASES)/parts_tile_apart.json >$(TARGETS_OUT)/parts_tile_apart.log
	grep -q '^FAIL  power/parts/xrf_tile .*largest difference 0.4000 mW' $(TARGETS_OUT)/parts_tile_apart.log
	grep -q '^PASS  power/parts/top ' $(TARGETS_OUT)/parts_tile_apart.log
	! $(CASE_RATIOS) --parts $(CASES)/parts_other_database.json >$(TARGETS_OUT)/parts_other_database.log
	grep -q '^FAIL  power/parts .*build/xrf_top/final.odb is not the one' $(TARGETS_OUT)/parts_other_database.log
	! $(CASE_RATIOS) --parts $(CASES)/parts_idle_window.json >$(TARGETS_OUT)/parts_idle_window.log
	grep -q '^FAIL  power/parts .*idle window 1061.5 to 3061.5 ns' $(TARGETS_OUT)/parts_idle_window.log
	@echo "workload power: the ratios fail on each damaged parts report"
