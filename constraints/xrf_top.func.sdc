# ============================================================================
# xrf_top.func.sdc -- functional mode constraints of the block top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name exch_clk -period 1000 [get_ports exch_clk]
create_clock -name fab_clk  -period 2000 [get_ports fab_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The tiles' timing views hold their clock tree and bus input paths without
# the 5% derate that the flat netlist takes (about 5% of 280 ps of tree and
# 90 ps of input path at SS), so every check at a tile pin gets that much
# more uncertainty. A pin's uncertainty replaces the clock's, so these are
# totals.
set tile_clocks [get_pins u_tile*/exch_clk]
set_clock_uncertainty -setup [expr {30 + 22}] $tile_clocks
set_clock_uncertainty -hold  [expr {8 + 22}]  $tile_clocks

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The banks have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The block's timing views are written without input drivers, because
# write_timing_model would add the driver's delay to every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------

# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# The reset synchronizers are in use in this mode.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Exchange interface
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival exch_clk]

set_input_delay {*}$outside -max 550 [get_ports xb*]
set_input_delay {*}$outside -min 0   [get_ports xb*]

set_input_delay {*}$outside -max 500 [get_ports xs_sync]
set_input_delay {*}$outside -min 0   [get_ports xs_sync]

# ----------------------------------------------------------------------------
# Read ports
# ----------------------------------------------------------------------------

set read_inputs  [get_ports -filter "direction == input" rd*]
set read_outputs [get_ports -filter "direction == output" rd*]

set_input_delay  {*}$outside -max 400 $read_inputs
set_input_delay  {*}$outside -min 0   $read_inputs
set_output_delay {*}$outside -max 450 $read_outputs
set_output_delay {*}$outside -min 0   $read_outputs

# ----------------------------------------------------------------------------
# AHB-Lite slave
# ----------------------------------------------------------------------------

set fabric [at_mean_arrival fab_clk]

set ahb_inputs  [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]

set_input_delay  {*}$fabric -max 900 $ahb_inputs
set_input_delay  {*}$fabric -min 0   $ahb_inputs
set_output_delay {*}$fabric -max 900 $ahb_outputs
set_output_delay {*}$fabric -min 0   $ahb_outputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chain 39 belongs to fab_clk, the others to exch_clk. The chain ports keep a
# nominal delay, so that every port is constrained.
set fabric_chain   [get_ports {scan_in[39] scan_out[39]}]
set exchange_chain {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  if {[lsearch -exact $fabric_chain $port] < 0} {
    lappend exchange_chain $port
  }
}
set_input_delay  0 -clock exch_clk [get_ports -filter "direction == input" $exchange_chain]
set_output_delay 0 -clock exch_clk [get_ports -filter "direction == output" $exchange_chain]
set_input_delay  0 -clock fab_clk  [get_ports {scan_in[39]}]
set_output_delay 0 -clock fab_clk  [get_ports {scan_out[39]}]

# The chain inputs carry no functional data in this mode, and a scan flop's
# SI setup check does not depend on scan_en.
set_false_path -from [get_ports {scan_in[*]}]
# The chain outputs carry no functional data in this mode.
set_false_path -to [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset is asserted asynchronously and enters only its two-flop
# synchronizer, so it is bounded to one period of its clock and has no hold.
# The delay of 0 only marks the port as constrained.
set_input_delay 0 -clock exch_clk [get_ports exch_rst_n]
set_input_delay 0 -clock fab_clk  [get_ports fab_rst_n]

# bound of the asynchronous exchange reset
set_max_delay 1000 -ignore_clock_latency -from [get_ports exch_rst_n]
# no hold on the asynchronous exchange reset
set_false_path -hold -from [get_ports exch_rst_n]
# bound of the asynchronous fabric reset
set_max_delay 2000 -ignore_clock_latency -from [get_ports fab_rst_n]
# no hold on the asynchronous fabric reset
set_false_path -hold -from [get_ports fab_rst_n]

# ----------------------------------------------------------------------------
# Crossings between exch_clk and fab_clk
# ----------------------------------------------------------------------------

# The configuration handshake crosses through two-flop synchronizers, with
# its address, data and direction held while the other side samples them.
# Both directions are bounded to one exchange period, so the held bundle
# settles before its synchronized request or acknowledge can be seen.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks exch_clk]
# no hold between asynchronous clocks
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks exch_clk]
# acknowledge and read data back to the fabric side
set_max_delay 1000 -ignore_clock_latency -from [get_clocks exch_clk] -to [get_clocks fab_clk]
# no hold between asynchronous clocks
set_false_path -hold -from [get_clocks exch_clk] -to [get_clocks fab_clk]
