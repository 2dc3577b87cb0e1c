# ============================================================================
# xrf_tile.toml -- sign-off configuration of the filter tile
# ============================================================================

include  = "signoff/xrf_tile.limits.toml"
design   = "designs/xrf_tile.json"
patience = 2

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/xrf_tile/synth.v"
odb   = "build/xrf_tile/final.odb"
gds   = "build/xrf_tile/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/xrf_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xrf_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's in the block specification
# ----------------------------------------------------------------------------

# Bus pins: the top's 550 ps plus its wire from the die edge to the tile.
[[timing.port]]
name     = ["bus_*"]
modes    = ["func"]
input_ns = [0.0, 0.60]

# Every other input comes from a top register next to the tile, and every
# output must reach the landing register in the channel under the tile.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.30]
output_ns = [0.0, 0.60]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The bank is not inside the tile. The top's RTL around the tile in the bench
# instantiates it.
[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The scan ports stand in the RTL with their outputs tied low. The flow swaps
# in scan flops before placement and stitches the chains, and functional mode
# holds the shift enable and test mode low.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
