# ============================================================================
# pins.tcl -- tile pins: bus on the outer edge, the rest inside
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set middle [expr {$width / 2}]

# Port bits in ascending bit order
proc bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Spreads the pins evenly from x_start to x_end along the north or south
# edge. Pin size: M5's width, and a length that meets its minimum area.
proc place_edge {pins edge x_start x_end} {
  set y    [expr {$edge eq "north" ? $::height : 0}]
  set step [expr {($x_end - $x_start) / max([llength $pins] - 1, 1)}]
  set x    $x_start
  foreach pin $pins {
    place_pin -pin_name $pin -layer $::env(PIN_LAYER) -location [list $x $y] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# ----------------------------------------------------------------------------
# North edge: exchange bus
# ----------------------------------------------------------------------------

# Each half of the word sits beside its own check bits, and the bus starts
# 2 um clear of the sensor corner.
set bus [concat [lrange [bits bus_data\[*\]] 0 63] [lrange [bits bus_check\[*\]] 0 7] \
                [bits bus_valid] \
                [lrange [bits bus_data\[*\]] 64 127] [lrange [bits bus_check\[*\]] 8 15]]
place_edge $bus north [expr {$::env(SENSOR_SIZE) + 2.0}] [expr {$width - 2.0}]

# ----------------------------------------------------------------------------
# South edge: kept word, clock, control, configuration and test
# ----------------------------------------------------------------------------

# The two halves of the kept word lie under the halves of the bus, and the
# control pins between them, with the clock pin in the middle.
set control_pitch 0.24
set west_control [concat [bits cfg_valid] [bits cfg_write] [bits cfg_addr\[*\]] [bits cfg_wdata\[*\]] \
                    [bits phase_start] [bits phase_run] [bits phase_count\[*\]] \
                    [bits clk_en] [bits exch_rst_n]]
set east_control [concat [bits cfg_rdata\[*\]] \
                    [bits keep_valid] [bits keep_ready] [bits keep_region\[*\]] [bits keep_bank\[*\]] \
                    [bits keep_row\[*\]] [bits tile_live] [bits tile_busy] \
                    [bits scan_en] [bits test_mode] [bits scan_in\[*\]] [bits scan_out\[*\]]]
set west_end   [expr {$middle - $control_pitch * ([llength $west_control] + 1)}]
set east_start [expr {$middle + $control_pitch * ([llength $east_control] + 1)}]

place_pin -pin_name exch_clk -layer $::env(PIN_LAYER) -location [list $middle 0] \
  -pin_size {0.024 0.192} -force_to_die_boundary
place_edge $west_control south $west_end [expr {$middle - $control_pitch}]
place_edge $east_control south [expr {$middle + $control_pitch}] $east_start

set keep_data [bits keep_data\[*\]]
place_edge [lrange $keep_data 0 63] south 2.0 [expr {$west_end - 1.0}]
place_edge [lrange $keep_data 64 127] south [expr {$east_start + 1.0}] [expr {$width - 2.0}]
