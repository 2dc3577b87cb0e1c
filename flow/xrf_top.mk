# ============================================================================
# xrf_top.mk -- implementation settings of the block top
# ============================================================================

DESIGN         = xrf_top
# The tile is read from its Liberty view as a black box, so its RTL stays out.
VERILOG_FILES  = $(ROOT)/rtl/xrf_pkg.sv \
                 $(filter-out $(ROOT)/rtl/xrf_pkg.sv $(ROOT)/rtl/xrf_tile%,$(sort $(wildcard $(ROOT)/rtl/xrf_*.sv)))
SDC_FUNC       = $(ROOT)/constraints/xrf_top.func.sdc
SDC_SHIFT      = $(ROOT)/constraints/xrf_top.shift.sdc
SDC_VIEWS      = $(SDC_FUNC)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The tile is the routed partition's abstract and timing views, or the
# placed one's for the early checks. The banks have one typical Liberty view,
# which serves every corner.
TILE_VIEW_SOURCE ?= final
TILE_VIEWS     = $(BUILD_DIR)/xrf_tile/views/$(TILE_VIEW_SOURCE)
BANK_LEF       = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
BANK_LIB       = $(LIB_DIR)/fakeram_256x128.lib

MACRO_LEFS     = $(BANK_LEF) $(TILE_VIEWS)/xrf_tile.lef
MACRO_LIBS_SS  = $(BANK_LIB) $(TILE_VIEWS)/xrf_tile_SS.lib
MACRO_LIBS_TT  = $(BANK_LIB) $(TILE_VIEWS)/xrf_tile_TT.lib
MACRO_LIBS_FF  = $(BANK_LIB) $(TILE_VIEWS)/xrf_tile_FF.lib

# The GDS takes the routed tile's layout. The bank model has an abstract and
# no layout, so its cell stays empty.
MACRO_GDS       = $(BUILD_DIR)/xrf_tile/final.gds
GDS_ALLOW_EMPTY = fakeram_256x128

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# LVT first: it gives the flops and the clock tree
SYNTH_VT_LIST  = LVT RVT
VT_LIST        = LVT RVT SLVT
CLOCK_PERIOD   = 1000
SYNTH_HIERARCHY = 1

# DFFHQx4 has no scan twin. The reset synchronizers need the one flop with an
# asynchronous reset, DFFASRHQNx1, so it stays allowed here.
DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ*_ASAP7*
SYNTH_DONT_USE = $(DONT_USE) SDF*_ASAP7* ICG*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

TAP_DISTANCE   = 25

# The scan outputs, the tiles' scan inputs and the scan inputs of the first
# flop of each top chain carry a false path from or to the scan ports in
# functional mode, which check_setup lists as unconstrained.
FALSE_PATH_ENDPOINTS = scan_out* u_tile*/scan_in* */SI

# The tiles' sensor corners, which the input strips leave free
SENSOR_SIZE    = 12

# Each bus input gets a port buffer in an input strip, and the strip is sized
# for as many hold cells beside it.
STRIP_BUFFER      = BUFx2_ASAP7_75t_R
STRIP_DELAY_CELL  = HB4xp67_ASAP7_75t_R
STRIP_DELAY_CELLS = 2

# The grid's M5 straps (width, spacing, pitch and offset in um), and the room
# that the bus pins keep from them
M5_STRAPS         = 0.12 0.072 5.4 3.000
M5_PORT_CLEARANCE = 0.1

FLOORPLAN_VARS = TAP_DISTANCE TILE_VIEWS FALSE_PATH_ENDPOINTS ROOT_GATE SENSOR_SIZE STRIP_BUFFER \
                 STRIP_DELAY_CELL STRIP_DELAY_CELLS M5_STRAPS M5_PORT_CLEARANCE

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The crossbar pulls its logic toward the middle of the upper channel (runs
# R04 to R12), so the density is kept low to spread it. Fixing each bank's
# select registers at its bank column instead raised the overflow of the
# placement's congestion check from 27 to 879 gcells and its wire length
# by 19% (run R13).
PLACE_DENSITY  = 0.40
SLVT_LIMIT     = 32
WNS_LIMIT      = -50

PLACE_VARS     = FALSE_PATH_ENDPOINTS
ROUTE_VARS     = FALSE_PATH_ENDPOINTS
FINAL_VARS     = FALSE_PATH_ENDPOINTS

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

CTS_SCRIPT     = $(LEVEL_DIR)/cts.tcl
ROOT_GATE      = u_root_gate.u_cell
CLOCK_PORTS    = exch_clk fab_clk

# Below the block-root gate, a trunk buffer feeds one column buffer in each
# eighth of the spine, and each of those a tap in either channel (run R11).
TRUNK_COLUMNS  = 8
TRUNK_BUFFER   = BUFx16f_ASAP7_75t_L
TAP_BUFFER     = BUFx12f_ASAP7_75t_L

# The branches are padded with delay buffers to the latest one. The tile
# clock pins come that much ahead of it, plus a margin that keeps the tiles'
# bus registers before the top's, since the bus nets take no hold buffers.
TILE_CELL        = xrf_tile
TILE_CLOCK_MARGIN = 30
CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
CLOCK_DELAY_PS   = 34

# The free leaves (no clock gate or trunk above them) are padded with SLVT
# delay buffers, whose chain keeps more of its SS delay at FF, and aimed
# later than the mean of all registers by the delay that the registers
# below the trunk gain against them from this stage's estimate to routing.
# That was 26 to 28 ps at every corner in run R27, and within 10 ps of
# nothing in R28's first route, with the free leaves aimed 26 ps late: there
# the latest read-port capture register stood 40.6 ps after the mean at SS
# on the route stage's extraction. Routing decides it, so the aim lies
# midway. See the tree stage's script.
CLOCK_FREE_DELAY_BUFFER = BUFx4_ASAP7_75t_SL
CLOCK_FREE_DELAY_PS     = 26
CLOCK_FREE_ROUTE_PS     = 13

# Each bank clock pin joins the tree 60 ps ahead of its write registers, so
# that the bank's 50 ps hold is met at its 138 inputs without hold buffers.
# The pin buffer and its wire took 70 to 79 ps in run R08, and delay
# buffers make up the rest.
BANK_CELL        = fakeram_256x128
BANK_CLOCK_PIN   = clk
BANK_CLOCK_LEAD  = 60
BANK_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
BANK_BUFFER_PS   = 75
BANK_CLOCK_RADIUS = 60
CLOCK_WIRE_PS_PER_UM = 0.3

# The cone of each clock gate's enable that is searched for inputs on a
# buffer tree, in cells from the gate, and the loads that make a tree
ENABLE_CONE_DEPTH  = 3
ENABLE_TREE_LOADS  = 16
ENABLE_BRANCH_BUFFER = BUFx4_ASAP7_75t_L

# Leaf nets of the tree longer than this get a buffer at each group of
# their registers (the tree stage's script says why). At 50 um, a buffer of
# g_bank[3].u_lower_select's word gate drove 11 registers 38 um away with
# edges of 104 ps at TT (run R16).
CLOCK_LEAF_SPAN   = 30
CLOCK_LEAF_RADIUS = 25
CLOCK_LEAF_BUFFER = BUFx8_ASAP7_75t_L

# A clock gate's branch that is the latest and leads the next by more than
# this gets its tree built again (the tree stage's script says why).
LATE_BRANCH_GAP   = 25
LATE_GROUP_RADIUS = 40
LATE_LEAF_RADIUS  = 12

# How far ahead of the balanced tree the free-clock registers of the
# block-root gate's enable cone are clocked; zero leaves them on the tree.
# With a lead of 150 ps (run R14a) the enable left the worst paths, but the
# read request inputs then missed by 204 ps into the outstanding counts. The
# enable is now one register beside the gate, so the lead stays at zero.
EARLY_CONE_LEAD  = 0

# Register groups whose mean clock arrival is reported after the tree
CLOCK_GROUPS   = always-on "u_phase.* u_exch_reset_hold.* g_link*tile_*" \
                 bank-writes "g_bank*u_write.*" \
                 landing "g_landing*" \
                 read-ports "g_read*" \
                 receive "u_receive.*" \
                 status "u_status.*"

CTS_VARS       = FALSE_PATH_ENDPOINTS CTS_SCRIPT ROOT_GATE CLOCK_PORTS TRUNK_COLUMNS TRUNK_BUFFER \
                 TAP_BUFFER TILE_CELL TILE_CLOCK_MARGIN CLOCK_DELAY_BUFFER CLOCK_DELAY_PS \
                 CLOCK_FREE_DELAY_BUFFER CLOCK_FREE_DELAY_PS CLOCK_FREE_ROUTE_PS \
                 BANK_CELL BANK_CLOCK_PIN BANK_CLOCK_LEAD BANK_CLOCK_BUFFER BANK_BUFFER_PS \
                 BANK_CLOCK_RADIUS CLOCK_WIRE_PS_PER_UM ENABLE_CONE_DEPTH ENABLE_TREE_LOADS \
                 ENABLE_BRANCH_BUFFER CLOCK_GROUPS SDC_SHIFT EARLY_CONE_LEAD \
                 CLOCK_LEAF_SPAN CLOCK_LEAF_RADIUS CLOCK_LEAF_BUFFER LATE_BRANCH_GAP LATE_GROUP_RADIUS LATE_LEAF_RADIUS \
                 SLEW_MARGIN CAP_MARGIN MAX_WIRE_LENGTH CLOCK_SLEW_LIMIT LIBS_TT

# The tree stage repairs hold in scan shift too, and reports the clock slew
# at TT against the specification's limit (ps).
CTS_EXTRA_INPUTS = $(SDC_SHIFT) $(SCRIPTS)/clock_slew.tcl
CLOCK_SLEW_LIMIT = 60

# The tree stage's repair puts repeaters on nets over this length (um), and
# keeps the slew and capacitance margins of global route. Run R16 left 36
# pins over the slew limit at sign-off after the length limit was taken out
# of global route, where each repeater cost a reroute. With 150 um, run R22
# still left 27 pins over at SS, the worst on nets of 117 to 125 um along
# the upper channel driven by BUFx2 and BUFx3 (552 ps at place12123/A): the
# limit is 90 um, which splits them here, before any route exists.
MAX_WIRE_LENGTH = 90

# Hold slack fell by 22 ps at SS and 21 ps at FF from global route to
# sign-off in run R14, since the extraction differs from the flow's
# estimates. The repairs aim that much higher, and may then use more
# buffers.
HOLD_MARGIN         = 25
HOLD_BUFFER_PERCENT = 30

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# The global-route stage repairs hold in scan shift too, and gives the read
# port inputs and, in shift mode, the scan and reset inputs a further hold
# margin (the stage's script says why).
GRT_SCRIPT       = $(LEVEL_DIR)/grt.tcl
GRT_EXTRA_INPUTS = $(SDC_SHIFT)
PORT_HOLD_MARGIN = 30
PORT_HOLD_PORTS  = rd*

# Percent of the slew and capacitance limits that the repair keeps free,
# and the setup slack in ps that setup repair aims for and hold repair keeps.
# A wire length limit of 100 um for the repair (run R16, first attempt) made
# each new repeater route the whole design again, and the repair had not
# ended after 35 minutes.
SLEW_MARGIN      = 20
CAP_MARGIN       = 20
GRT_SETUP_MARGIN = 40

# The global route's repair keeps wider margins than the tree stage's, since
# detailed routing adds detours that the global routes' estimate misses. In
# run R24, _53829_/Y was within 20% of its 23.04 fF limit on the estimate and
# came out at 24.08 fF at FF after routing (1.31 times the 18.4 fF that the
# margin allowed), and the worst slew reached 319 ps of 320 (1.25 times the
# 256 ps allowed). 30% and 25% cover those ratios with some room. In run
# R28's first route, four loads of net10020 (a BUFx3 SLVT from placement's
# repair, eight loads about 70 um away) came out at 341.7 ps, 1.42 times the
# 240 ps that 25% allowed; 35% allows 208 ps, and 1.42 times that is 296.
GRT_SLEW_MARGIN  = 35
GRT_CAP_MARGIN   = 30
GRT_VARS         = GRT_SCRIPT SDC_SHIFT PORT_HOLD_MARGIN PORT_HOLD_PORTS GRT_SLEW_MARGIN GRT_CAP_MARGIN \
                   GRT_SETUP_MARGIN

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals up to M7, supplies up to M9
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# Run R12 left 6,102 markers after three iterations, 84% of them in the
# middle of the upper channel and most of them end-of-line keep-outs and
# shorts on M2 and M4 next to cell pins, as in the tile before it took these
# adjustments (runs R06 and R07). Global routing leaves M2 to M4 that share
# of their tracks for pin access and sends the rest up to M5 to M7.
ROUTE_ADJUSTMENTS = M2 0.65 M3 0.45 M4 0.2

# The router stops after nine iterations (it counts from 0), and the ECO
# stage takes what is left. In run R13 the first two iterations took 38 and
# 63 minutes on twelve threads and left 1,522 markers; the router's later
# iterations work on the regions with markers only. Run R27's route left
# five markers after five iterations, where the fourth and fifth took
# 3 minutes and 10 seconds; the tile's route cleared its last 12 markers in
# its sixth and seventh. The router ends earlier when no marker is left.
ROUTE_END_ITERATION = 8

# The top's ECO stage swaps cells between threshold flavours on the route
# stage's extraction, and reroutes nothing. In run R14, 111 of the 115
# markers left after five iterations lay at the left side's pins, against
# the via stacks of the power grid's first M5 straps, and the first reroute
# iteration on the 48 marker nets had raised the count to 761 when it was
# stopped after 35 minutes. The resizer's timing repair on the routed
# database stopped with RSZ-0074 in run R15 (the stage's script says why).
# Before the swaps, a spacing marker that the route stage leaves between a
# signal wire and a supply via stack's pads is cleared by taking that stack
# out at its rail-to-strap crossing (supply_trim.tcl; run R26), and a
# rerouting ECO on a new session, which reworks the whole die (run R25), is
# not needed for it.
# Setup is repaired to ECO_SETUP_MARGIN where hold keeps ECO_HOLD_KEEP, and
# then hold to ECO_HOLD_MARGIN where setup keeps ECO_SETUP_KEEP (ps).
ECO_SCRIPT       = $(LEVEL_DIR)/eco.tcl
ECO_EXTRA_INPUTS = $(OUT)/route.spef $(OUT)/reports/route/drc.rpt $(SCRIPTS)/supply_trim.tcl
ECO_SETUP_MARGIN = 10
ECO_HOLD_KEEP    = 20
ECO_HOLD_MARGIN  = 5
ECO_SETUP_KEEP   = 40
ECO_PASSES       = 4
# Before those passes, each tile pin's delay chain is swapped faster until
# hold into the tile reaches ECO_TILE_HOLD_TARGET (ps). After them, an
# endpoint still under ECO_HOLD_MARGIN gets its capture clock made earlier
# by swaps on its clock path (the stage's script says how).
ECO_TILE_HOLD_TARGET = 10
ECO_VARS         = ECO_SCRIPT ECO_SETUP_MARGIN ECO_HOLD_KEEP ECO_HOLD_MARGIN ECO_SETUP_KEEP ECO_PASSES \
                   ECO_TILE_HOLD_TARGET TILE_CELL CLOCK_PORT

# The first pass routes with the block-root gate's enable path and the hold
# misses that the tree leaves (runs R08 and R10) still open, so that the
# sign-off run sees the whole layout.
ROUTE_WNS_LIMIT = -300
