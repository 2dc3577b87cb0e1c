# ============================================================================
# xrf_tile.mk -- implementation settings of the filter tile
# ============================================================================

DESIGN         = xrf_tile
VERILOG_FILES  = $(ROOT)/rtl/xrf_pkg.sv $(ROOT)/rtl/xrf_clock_gate.sv \
                 $(sort $(wildcard $(ROOT)/rtl/xrf_tile*.sv))
SDC_FUNC       = $(ROOT)/constraints/xrf_tile.func.sdc
SDC_SHIFT      = $(ROOT)/constraints/xrf_tile.shift.sdc
SDC_VIEWS      = $(SDC_FUNC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# LVT first: it gives the flops and the clock tree
SYNTH_VT_LIST  = LVT RVT
VT_LIST        = LVT RVT SLVT
CLOCK_PERIOD   = 1000
SYNTH_HIERARCHY = 1

# DFFHQx4 has no scan twin, and scan and clock-gate cells come only from the
# RTL and the scan swap.
DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7*
SYNTH_DONT_USE = $(DONT_USE) SDF*_ASAP7* ICG*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

CORE_UTILIZATION = 58
DIE_ASPECT     = 2.0
CORE_MARGIN    = 1.08
SENSOR_SIZE    = 12
TAP_DISTANCE   = 25
PIN_LAYER      = M5
SCAN_EXCLUDE   =

# The scan outputs carry a false path in functional mode, which check_setup
# lists as unconstrained once the chains are stitched.
FALSE_PATH_ENDPOINTS = scan_out*

FLOORPLAN_VARS = CORE_UTILIZATION DIE_ASPECT CORE_MARGIN SENSOR_SIZE TAP_DISTANCE PIN_LAYER \
                 FALSE_PATH_ENDPOINTS
PLACE_VARS     = FALSE_PATH_ENDPOINTS
CTS_VARS       = FALSE_PATH_ENDPOINTS
ROUTE_VARS     = FALSE_PATH_ENDPOINTS
FINAL_VARS     = FALSE_PATH_ENDPOINTS

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

PLACE_DENSITY  = 0.66
SLVT_LIMIT     = 32
WNS_LIMIT      = -50

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6

# Global routing reserves part of M2 to M4 for pin access. At full capacity
# it put most wires on M2 to M4 and left M5 and M6 nearly empty, and the
# detailed router then spent most of its time on M2 violations. At 0.5 on M2
# (run R06) the first detailed iteration still left 5,500 of its 9,059
# markers on M2, most of them end-of-line keep-outs, and the whole route took
# over three hours on four threads; global use was 30%, so M2 and M3 give up
# more of their tracks to the upper layers.
ROUTE_ADJUSTMENTS = M2 0.65 M3 0.45 M4 0.2

# With these settings the router was down to 11 markers after its fifth
# iteration (two hours on eight threads), and the next ones spent over
# fifteen minutes each on them without a change (run R07). The router's
# count starts at 0, so it stops after iteration 6, and what is left goes to
# the ECO stage.
ROUTE_END_ITERATION = 6

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The top is balanced to the routed tile's clock latency, so its views come
# from the final database.
VIEW_SOURCE    = final

# Slew limit that the views give every pin of the tile: the cells' own
VIEW_MAX_TRANSITION = 320
VIEW_VARS      = VIEW_MAX_TRANSITION
