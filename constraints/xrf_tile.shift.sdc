# ============================================================================
# xrf_tile.shift.sdc -- filter tile, scan shift mode (ps, fF)
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name exch_clk -period 10000 [get_ports exch_clk]
set_clock_uncertainty -setup 30 [get_clocks exch_clk]
set_clock_uncertainty -hold   8 [get_clocks exch_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: every scan flop takes SI, and every clock gate is held open by its
# test enable.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on throughout scan.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival exch_clk]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max 2000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min    0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min    0 [all_outputs]
