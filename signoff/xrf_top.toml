# ============================================================================
# xrf_top.toml -- sign-off configuration of the block top
# ============================================================================

include  = ["signoff/xrf_top.limits.toml", "signoff/xrf_top.bumps.toml"]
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
lef  = "build/xrf_tile/views/$tile_views/xrf_tile.lef"
gds  = "build/xrf_tile/final.gds"
lib  = { slow = "build/xrf_tile/views/$tile_views/xrf_tile_SS.lib", typical = "build/xrf_tile/views/$tile_views/xrf_tile_TT.lib", fast = "build/xrf_tile/views/$tile_views/xrf_tile_FF.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Full load is the sustained run's window with every bus kept and every bank
# written each cycle.
# The supplies are fed at the bumps, listed in the included file that the
# top's power grid script generates.
# The idle and partial-load runs of the power ratios name their bench run
# and window with -D.
# The routed tile's views, or the placed tile's for the early check
[vars]
tile_views = "final"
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

# The slave takes single word transfers only, so the burst, protection and
# lock signals carry nothing that it acts on, and a transfer is told from an
# idle or busy cycle by htrans[1] alone.
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "AHB-Lite signals that a word-only slave does not need"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Resets: each goes through its own two-stage synchronizer. Scan shift
# bypasses them, and is not searched.
[[crossing]]
scheme = "reset"
from   = ["exch_rst_n"]
to     = ["u_exch_reset_sync.release_q"]
modes  = ["func"]
reason = "exchange reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["fab_rst_n"]
to     = ["u_fab_reset_sync.release_q"]
modes  = ["func"]
reason = "fabric reset, asserted asynchronously and released through its synchronizer"

# Configuration handshake: a four-phase request from the fabric side and its
# acknowledge back, and the exchange reset state seen by the slave.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request", "u_receive.ack", "u_exch_reset_hold.hold_q"]
reason = "request, acknowledge and exchange reset state, each a level held for many cycles of the receiving clock"

# The address, data and direction are held from before the request rises
# until the acknowledge has been seen, and the response from before the
# acknowledge rises until the request falls.
[[crossing]]
scheme = "qualified"
from   = ["u_ahb.request_data", "u_ahb.request_write", "u_ahb.request_address"]
reason = "request bundle, loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_receive.response_error", "u_receive.response_data"]
reason = "response bundle, taken on the synchronized acknowledge"

# The tile's view has no case analysis inside, so it shows its scan inputs
# as registers. With scan_en held low in this mode every scan flop takes its
# functional input.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_tile*.scan_in"]
modes  = ["func"]
reason = "scan inputs reach no register while scan_en is low"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# A ready flag left out of the fabric reset shows at the ports only in the
# one cycle after the slave leaves reset.
[[fault]]
patch = "tests/faults/ahb_ready_reset.patch"
fails = "bench:run/test=fab_reset"
