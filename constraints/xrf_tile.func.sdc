# ============================================================================
# xrf_tile.func.sdc -- filter tile, functional mode (ps, fF)
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name exch_clk -period 1000 [get_ports exch_clk]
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

# Shift is off in functional operation, so the scan flops take D and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

# The timing views for the top are written without input drivers, because
# write_timing_model would add the driver's delay to every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set outside [at_mean_arrival exch_clk]

# ----------------------------------------------------------------------------
# Exchange bus, straight from the top's pins
# ----------------------------------------------------------------------------

set bus [get_ports {bus_data[*] bus_check[*] bus_valid}]
set_input_delay {*}$outside -max 600 $bus
set_input_delay {*}$outside -min   0 $bus

# ----------------------------------------------------------------------------
# Inputs from registers of the top next to the tile
# ----------------------------------------------------------------------------

# Reset, root gate enable and phase
set control [get_ports {exch_rst_n clk_en phase_start phase_run phase_count[*]}]
set_input_delay {*}$outside -max 300 $control
set_input_delay {*}$outside -min   0 $control

# Configuration
set config_in [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 300 $config_in
set_input_delay {*}$outside -min   0 $config_in

# Kept-word handshake
set_input_delay {*}$outside -max 300 [get_ports keep_ready]
set_input_delay {*}$outside -min   0 [get_ports keep_ready]

# Test
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 300 $test_in
set_input_delay {*}$outside -min   0 $test_in

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# Every output leaves a register of the tile and must be at the pin within
# 400 ps, so the top keeps 600 ps to reach its register in the channel.

# Kept word
set keep [get_ports {keep_valid keep_data[*] keep_row[*] keep_bank[*] keep_region[*]}]
set_output_delay {*}$outside -max 600 $keep
set_output_delay {*}$outside -min   0 $keep

# Configuration read data and status
set status [get_ports {cfg_rdata[*] tile_live tile_busy}]
set_output_delay {*}$outside -max 600 $status
set_output_delay {*}$outside -min   0 $status

# Test
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min   0 [get_ports {scan_out[*]}]

# The scan outputs carry nothing in functional operation.
set_false_path -to [get_ports {scan_out[*]}]
