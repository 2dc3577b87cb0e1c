# ============================================================================
# pins.tcl -- block top pins: buses at their tiles, the rest at the spine
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# The spine is where the rows between the two tile rows are.
set lower_tiles 0
set upper_tiles $die_height
for {set i 0} {$i < 8} {incr i} {
  set box [[$block findInst u_tile$i] getBBox]
  if {$i < 4} {
    set upper_tiles [expr {min($upper_tiles, [ord::dbu_to_microns [$box yMin]])}]
  } else {
    set lower_tiles [expr {max($lower_tiles, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set spine_bottom $die_height
set spine_top    0
foreach row [$block getRows] {
  set y0 [ord::dbu_to_microns [[$row getBBox] yMin]]
  set y1 [ord::dbu_to_microns [[$row getBBox] yMax]]
  if {$y0 >= $lower_tiles && $y1 <= $upper_tiles} {
    set spine_bottom [expr {min($spine_bottom, $y0)}]
    set spine_top    [expr {max($spine_top, $y1)}]
  }
}

# Port bits in ascending bit order
proc bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  lsort -dictionary $names
}

proc scan_bits {chains} {
  set names {}
  foreach chain $chains {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

# Spreads the pins evenly from the top down along the left or right edge, on
# M4. Pin size: M4's width, and a length that meets its minimum area.
proc place_side {pins edge y_low y_high} {
  set x     [expr {$edge eq "left" ? 0 : $::die_width}]
  set pitch [expr {($y_high - $y_low) / [llength $pins]}]
  set y     [expr {$y_high - $pitch / 2}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer M4 -location [list $x $y] \
      -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

# ----------------------------------------------------------------------------
# Exchange buses
# ----------------------------------------------------------------------------

# Each bus pin sits on the die edge straight outside its tile pin, on M5,
# unless that is on a column of the grid's M5 straps. There the wire from the
# pin down to its port buffer could not pass the strap pair, which gave 93
# router markers, 14 DRC markers and one short to VDD in run R17. Such a pin
# moves to the nearer side of the column, or to the far side where the
# nearer one would crowd the pin before it. The room allows for the half
# track by which place_pin may snap the pin back.
lassign $::env(M5_STRAPS) strap_width strap_spacing strap_pitch strap_offset
set m5_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M5] getPitch]]
set keep_out [expr {$::env(M5_PORT_CLEARANCE) + 0.012 + $m5_pitch / 2}]
set min_gap  [expr {2 * $keep_out}]

proc clear_of_straps {x previous} {
  global strap_width strap_spacing strap_pitch strap_offset keep_out min_gap
  set column [expr {round(($x - $strap_offset) / $strap_pitch)}]
  set low  [expr {$strap_offset + $column * $strap_pitch - $strap_width / 2 - $keep_out}]
  set high [expr {$strap_offset + $column * $strap_pitch + 1.5 * $strap_width + $strap_spacing + $keep_out}]
  if {$x <= $low || $x >= $high} {
    return $x
  }
  if {$x - $low <= $high - $x && $low - $previous >= $min_gap} {
    return $low
  }
  return $high
}

set moved 0
for {set i 0} {$i < 8} {incr i} {
  set tile [$block findInst u_tile$i]
  set y [expr {$i < 4 ? $die_height : 0}]
  set pins {}
  foreach iterm [$tile getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regsub {^bus_} $name "xb${i}_" port]} {
      continue
    }
    set box [$iterm getBBox]
    lappend pins [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $port]
  }
  set previous -1e9
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin x port
    set clear [clear_of_straps [expr {max($x, $previous + $min_gap)}] $previous]
    if {$clear != $x} {
      incr moved
    }
    place_pin -pin_name $port -layer M5 -location [list $clear $y] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    set previous $clear
  }
}
utl::info FLW 223 "$moved bus pins moved off the columns of the M5 straps"

# ----------------------------------------------------------------------------
# Port buffers in the input strips
# ----------------------------------------------------------------------------

# Each bus input drives one buffer in the strip's outer row, right under its
# port and in bit order, and the buffer drives the tile pin. The port's net
# and the buffer are kept from repair (the buffer once the power grid has
# connected it), so that placement and buffering leave them as they are. The
# hold cells that the bus inputs need go on the net to the tile pin and are
# legalized into the strip beside it.
proc edge_row {y} {
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == [ord::microns_to_dbu $y]} {
      lappend found $row
    }
  }
  return $found
}

set buffer_master [[ord::get_db] findMaster $::env(STRIP_BUFFER)]
set row_height    [ord::dbu_to_microns [$buffer_master getHeight]]
set port_buffers  0
for {set i 0} {$i < 8} {incr i} {
  set tile [$block findInst u_tile$i]
  set rows [edge_row [expr {$i < 4 ? $die_height - 2 * $row_height : $row_height}]]
  set used [dict create]
  set inputs {}
  foreach iterm [$tile getITerms] {
    if {[string match bus_* [[$iterm getMTerm] getName]] && [$iterm isInputSignal]} {
      lappend inputs [list [[$iterm getBBox] xMin] $iterm]
    }
  }
  foreach pair [lsort -integer -index 0 $inputs] {
    set iterm [lindex $pair 1]
    set net  [$iterm getNet]
    set port [[lindex [$net getBTerms] 0] getName]
    set box  [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x    [expr {([$box xMin] + [$box xMax] - [$buffer_master getWidth]) / 2}]
    set row  ""
    foreach candidate $rows {
      set row_box [$candidate getBBox]
      if {$x >= [$row_box xMin] && $x + [$buffer_master getWidth] <= [$row_box xMax]} {
        set row $candidate
      }
    }
    if {$row eq ""} {
      utl::error FLW 220 "no strip row under the port $port"
    }
    set name     [string map {[ _ ] {}} $port]
    set buffer   [odb::dbInst_create $block $buffer_master port_buffer_$name]
    set buffered [odb::dbNet_create $block ${name}_buffered]
    $iterm disconnect
    $iterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    if {![dict exists $used $row]} {
      dict set used $row [row_intervals $row]
    }
    set intervals [dict get $used $row]
    set row_box   [$row getBBox]
    set placed [seed_in_row $buffer $row $intervals $x \
      [ord::dbu_to_microns [$row_box xMin]] [ord::dbu_to_microns [$row_box xMax]]]
    if {$placed eq ""} {
      utl::error FLW 221 "no room in the strip row under the port $port"
    }
    dict set used $row $placed
    $net setDoNotTouch 1
    incr port_buffers
  }
}
utl::info FLW 222 "$port_buffers port buffers of $::env(STRIP_BUFFER) in the input strips"

# ----------------------------------------------------------------------------
# Exchange clock and reset
# ----------------------------------------------------------------------------

# The clock enters at the middle of the spine, down the channel between
# tiles 1 and 2. The exchange reset enters beside it, so that its
# synchronizer sits at the middle, as far from one read port as from the
# other, since each read port's ready and valid follow it.
set left_box  [[$block findInst u_tile1] getBBox]
set right_box [[$block findInst u_tile2] getBBox]
set clock_x [ord::dbu_to_microns [expr {([$left_box xMax] + [$right_box xMin]) / 2}]]
place_pin -pin_name exch_clk -layer M5 -location [list $clock_x $die_height] \
  -pin_size {0.024 0.192} -force_to_die_boundary
place_pin -pin_name exch_rst_n -layer M5 -location [list [expr {$clock_x + 1.0}] $die_height] \
  -pin_size {0.024 0.192} -force_to_die_boundary

# ----------------------------------------------------------------------------
# Spine ends
# ----------------------------------------------------------------------------

# Read port 0 and the fabric side leave on the left, read port 1 and the test
# controls on the right, each read port at the height of the banks. The sync
# input sits at the top of the left side, next to the configuration logic
# that decides program writes in the sync cycle. The chains of tiles 0, 1, 4
# and 5 and the fabric chain leave on the left, the others on the right.
set left_pins [concat \
  xs_sync [bits ahb_*] fab_clk fab_rst_n \
  [bits rd0_*] \
  [scan_bits {0 1 2 3 4 5 6 7 16 17 18 19 20 21 22 23 39}]]
set right_pins [concat \
  scan_en test_mode \
  [bits rd1_*] \
  [scan_bits {8 9 10 11 12 13 14 15 24 25 26 27 28 29 30 31 32 33 34 35 36 37 38}]]

place_side $left_pins  left  [expr {$spine_bottom + 1}] [expr {$spine_top - 1}]
place_side $right_pins right [expr {$spine_bottom + 1}] [expr {$spine_top - 1}]
