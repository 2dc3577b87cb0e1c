# ============================================================================
# clock.mk -- clock arrival by register group, and the block picture
# ============================================================================

# ----------------------------------------------------------------------------
# Clock arrival by register group
# ----------------------------------------------------------------------------

# The top's final netlist and the flow's extraction, read at each corner with
# the libraries and register groups of the top's flow settings
CLOCK_OUT      ?= $(abspath $(BUILD))/clock_groups
CLOCK_NETLIST  ?= $(TOP_OUT)/final.v
CLOCK_SPEF     ?= $(TOP_OUT)/final.spef
CLOCK_CORNERS  ?= SS FF
CLOCK_THREADS  ?= 2

clock_setting   = $(shell $(FLOW_QUERY) 'flow-value: ; @printenv $(1)')
CLOCK_GROUPS   ?= $(call clock_setting,CLOCK_GROUPS)

CLOCK_RUN = CLOCK_OUT=$(CLOCK_OUT) CLOCK_CORNERS="$(CLOCK_CORNERS)" CLOCK_THREADS=$(CLOCK_THREADS) \
            CLOCK_NETLIST=$(CLOCK_NETLIST) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_GROUPS='$(CLOCK_GROUPS)' \
            CLOCK_TILE="$(shell $(FLOW_QUERY) 'flow-value: ; @echo $$(TILE_CELL) $$(CLOCK_PORT)')" \
            CLOCK_BANK="$(shell $(FLOW_QUERY) 'flow-value: ; @echo $$(BANK_CELL) $$(BANK_CLOCK_PIN)')" \
            $(foreach corner,$(CLOCK_CORNERS),CLOCK_LIBS_$(corner)="$(shell $(FLOW_QUERY) 'flow-value: ; @echo $$(LIBS_$(corner))')")

.PHONY: clock-groups clock-groups-damaged block-image

clock-groups:
	$(CLOCK_RUN) tclsh checks/clock_groups.tcl

# The bad inputs are the group list with the receive pattern misspelt, which
# must fail on that pattern and on the empty group, a copy of the netlist
# with the clock pin of the first status register left open, which must fail
# on that register alone, and a copy of the SPEF without the first clock net
# of the tree, which must fail on its driver.
CLOCK_DAMAGED = $(CLOCK_OUT)/damaged
CLOCK_OPEN    = u_status.

clock-groups-damaged:
	mkdir -p $(CLOCK_DAMAGED)
	! $(CLOCK_RUN) CLOCK_CORNERS=SS CLOCK_OUT=$(CLOCK_DAMAGED)/groups \
	  CLOCK_GROUPS='$(subst u_receive.*,u_recieve.*,$(CLOCK_GROUPS))' \
	  tclsh checks/clock_groups.tcl >$(CLOCK_DAMAGED)/groups.log
	grep -qE "^FAIL +SS +patterns +receive: 'u_recieve\.\*' matches no register" $(CLOCK_DAMAGED)/groups.log
	grep -qE '^FAIL +SS +groups +receive holds no clock pin' $(CLOCK_DAMAGED)/groups.log
	grep -qE '^PASS +SS +arrivals ' $(CLOCK_DAMAGED)/groups.log
	awk '!open && /^ (SDF|DFF)/ && index($$0, " \\$(CLOCK_OPEN)") { sub(/\.CLK\([^)]*\)/, ".CLK()"); open = 1 } { print }' \
	  $(CLOCK_NETLIST) >$(CLOCK_DAMAGED)/open_clock.v
	! $(CLOCK_RUN) CLOCK_CORNERS=SS CLOCK_OUT=$(CLOCK_DAMAGED)/open_clock CLOCK_NETLIST=$(CLOCK_DAMAGED)/open_clock.v \
	  tclsh checks/clock_groups.tcl >$(CLOCK_DAMAGED)/open_clock.log
	grep -qE '^FAIL +SS +arrivals +clock pins without a propagated clock arrival: 1, the first u_status\.' \
	  $(CLOCK_DAMAGED)/open_clock.log
	! grep -qE '^FAIL +SS +(patterns|groups|link|constraints|session) ' $(CLOCK_DAMAGED)/open_clock.log
	net=$$(awk '$$1 ~ /^\*[0-9]+$$/ && $$2 ~ /^clknet_/ { print $$1; exit }' $(CLOCK_SPEF)); \
	  test -n "$$net"; \
	  awk -v net="$$net" '$$1 == "*D_NET" && $$2 == net { skip = 1 } !skip { print } skip && $$1 == "*END" { skip = 0 }' \
	  $(CLOCK_SPEF) >$(CLOCK_DAMAGED)/bare_clock.spef
	! $(CLOCK_RUN) CLOCK_CORNERS=SS CLOCK_OUT=$(CLOCK_DAMAGED)/bare_clock CLOCK_SPEF=$(CLOCK_DAMAGED)/bare_clock.spef \
	  tclsh checks/clock_groups.tcl >$(CLOCK_DAMAGED)/bare_clock.log
	grep -qE '^FAIL +SS +clock-nets +loaded clock drivers without parasitics or with part of them: 1, ' \
	  $(CLOCK_DAMAGED)/bare_clock.log
	grep -qE '^PASS +SS +arrivals ' $(CLOCK_DAMAGED)/bare_clock.log
	@echo "clock groups: fails on the misspelt pattern, the open register clock pin and the bare clock net"

# ----------------------------------------------------------------------------
# Block picture
# ----------------------------------------------------------------------------

# The top's final DEF with its tiles, banks and standard cells, and the rows
# of the spine and input strips. KLayout's Python module draws it, so
# PYTHON_EXE must name a Python that has it.
BLOCK_DEF    ?= $(TOP_OUT)/final.def
BLOCK_IMAGE  ?= $(TOP_OUT)/block.png
BLOCK_WIDTH  ?= 1400
PYTHON_EXE   ?= python3

block-image:
	$(PYTHON_EXE) flow/scripts/block_image.py $(BLOCK_DEF) $(BLOCK_IMAGE) --width $(BLOCK_WIDTH) \
	  --tile $(call clock_setting,TILE_CELL) --bank $(call clock_setting,BANK_CELL) \
	  --lef $(shell $(FLOW_QUERY) 'flow-value: ; @echo $$(TECH_LEF) $$(SC_LEFS) $$(MACRO_LEFS)')
