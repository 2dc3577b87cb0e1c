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
# Power
# ----------------------------------------------------------------------------

# Full load is the sustained run's window with every bus kept and every bank
# written each cycle.
# The tile is measured where it stands, as tile 0 of the top's bench.
# The idle and partial-load runs of the power ratios name their bench run
# and window with -D.
[vars]
power_run  = "workload"
power_from = "full_load_start_ns"
power_to   = "full_load_end_ns"

[power]
workload = "test=$power_run"
from_ns  = "$power_from"
to_ns    = "$power_to"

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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# The tile's reset comes synchronized from the top, so it holds no reset
# synchronizer for test mode to bypass. The port stays, so that every tile
# boundary carries the same test controls.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "no reset synchronizer inside the tile"
