# ============================================================================
# xrf_top.toml -- sign-off configuration of the block top
# ============================================================================

include  = "signoff/xrf_top.limits.toml"
design   = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/xrf_top/synth.v"
odb   = "build/xrf_top/final.odb"
gds   = "build/xrf_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/xrf_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xrf_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "xrf_tile"
lef  = "build/xrf_tile/views/xrf_tile.lef"
gds  = "build/xrf_tile/final.gds"
lib  = { slow = "build/xrf_tile/views/xrf_tile_SS.lib", typical = "build/xrf_tile/views/xrf_tile_TT.lib", fast = "build/xrf_tile/views/xrf_tile_FF.lib" }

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
