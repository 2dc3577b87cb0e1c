# ============================================================================
# floorplan.tcl -- block top outline, tiles, banks, channels and taps
# ============================================================================

set block [ord::get_db_block]

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc dbu {microns} {
  ord::microns_to_dbu $microns
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# Cuts every row that overlaps the box, keeping the parts left and right of it
proc remove_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dbu $y1] || [$box yMax] <= [dbu $y0] ||
        [$box xMin] >= [dbu $x1] || [$box xMax] <= [dbu $x0]} {
      continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set step   [$row getSpacing]
    set left   [expr {([dbu $x0] - [$box xMin]) / $step}]
    set right  [expr {([$box xMax] - [dbu $x1]) / $step}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_l $site [$box xMin] [$box yMin] $orient HORIZONTAL $left $step
    }
    if {$right > 0} {
      set x [expr {[$box xMax] - $right * $step}]
      odb::dbRow_create $block ${name}_r $site $x [$box yMin] $orient HORIZONTAL $right $step
    }
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set tiles {}
for {set i 0} {$i < 8} {incr i} {
  set tile [$block findInst u_tile$i]
  if {$tile eq "NULL"} {
    utl::error FLW 200 "tile instance u_tile$i is missing"
  }
  lappend tiles $tile
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

# Banks are taken in the order of their index, whatever the hierarchy above.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
      utl::error FLW 201 "no bank index in [$inst getName]"
    }
    lappend banks [list $index $inst]
  }
}
if {[llength $banks] != 8} {
  utl::error FLW 202 "found [llength $banks] banks, expected 8"
}
set banks [lmap pair [lsort -integer -index 0 $banks] {lindex $pair 1}]
set bank_master [[lindex $banks 0] getMaster]
set bank_width  [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

# Tiles go on a grid of whole sites and M5 tracks across (0.432 um), so that
# their bus pins sit on the top's M5 tracks. The spine and the bank row go on
# whole rows and M4 tracks upright (2.16 um), so that bank pins sit on the
# top's M4 tracks.
set grid_x 0.432
set grid_y 2.16

set edge_x    2.16
set edge_y    1.08
set tile_gap  6.0

# Horizontal tracks per um of channel height. M2 has 7 tracks a 0.27 um row,
# one under the rail, and half the rest are left to the cells. M4 has a
# 0.048 um pitch. M6 has a 0.064 um pitch and loses 2 x 0.352 um of every
# 5.4 um to the supply straps.
set channel_tracks [expr {0.5 * 6 / 0.27 + 1 / 0.048 + (1 - 0.704 / 5.4) / 0.064}]

# A channel carries the word lanes of four tiles (4 x 141) and the count,
# configuration, target and status buses, about 700 wires, on at most 60% of
# its tracks.
set channel_wires 700
set channel_height [snap_up [expr {$channel_wires / ($channel_tracks * 0.60)}] $grid_y]

# Upright tracks per um of logic column width: M3 at 0.036 um, half left to
# the cells, M5 at 0.048 um less 2 x 0.168 um of straps every 5.4 um, and M7
# at 0.064 um less 2 x 0.608 um of straps every 10.8 um.
set column_tracks [expr {0.5 / 0.036 + (1 - 0.336 / 5.4) / 0.048 + (1 - 1.216 / 10.8) / 0.064}]

# Each logic column feeds two banks of 138 write inputs from both channels,
# on at most half its tracks, since the write registers and selects sit there.
set column_wires [expr {2 * 138 * 2}]
set column_width [snap_up [expr {$column_wires / ($column_tracks * 0.5)}] $grid_x]

# Input strips: each bus input of a tile takes a port buffer and up to
# STRIP_DELAY_CELLS hold cells, in the strip's width under the tile less its
# sensor corner, at half use of the rows.
set strip_buffer [[ord::get_db] findMaster $::env(STRIP_BUFFER)]
set row_height  [microns [$strip_buffer getHeight]]
set sensor      $::env(SENSOR_SIZE)
set bus_inputs  0
foreach mterm [$tile_master getMTerms] {
  if {[string match bus_* [$mterm getName]] && [$mterm getIoType] eq "INPUT"} {
    incr bus_inputs
  }
}
set strip_cell_width [expr {[microns [$strip_buffer getWidth]] + \
  $::env(STRIP_DELAY_CELLS) * [microns [[[ord::get_db] findMaster $::env(STRIP_DELAY_CELL)] getWidth]]}]
set strip_rows   [expr {int(ceil($bus_inputs * $strip_cell_width / (0.5 * ($tile_width - $sensor))))}]
set strip_height [snap_up [expr {$strip_rows * $row_height}] $grid_y]

utl::info FLW 208 [format "input strip %.2f um: %d bus inputs a tile need %d rows of %.1f um" \
  $strip_height $bus_inputs $strip_rows [expr {$tile_width - $sensor}]]
utl::info FLW 203 [format "channel %.2f um: %.1f tracks/um, %d wires use %.0f %%" \
  $channel_height $channel_tracks $channel_wires \
  [expr {100.0 * $channel_wires / ($channel_tracks * $channel_height)}]]
utl::info FLW 204 [format "logic column %.2f um: %.1f tracks/um, %d wires use %.0f %%" \
  $column_width $column_tracks $column_wires \
  [expr {100.0 * $column_wires / ($column_tracks * $column_width)}]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set tile_x {}
set x [snap_up $edge_x $grid_x]
for {set column 0} {$column < 4} {incr column} {
  lappend tile_x $x
  set x [snap_up [expr {$x + $tile_width + $tile_gap}] $grid_x]
}
set die_width [snap_up [expr {[lindex $tile_x 3] + $tile_width + $edge_x}] $grid_x]

# The spine holds the lower channel, the bank row and the upper channel, and
# stays 0.5 um clear of the tiles' inner edges. The upper tiles keep 1 um, so
# that their grid halo of 0.5 um leaves the straps at the spine's last rail
# long enough for its vias.
set lower_tile_y [expr {$strip_height + $edge_y}]
set spine_bottom [snap_up [expr {$lower_tile_y + $tile_height + 0.5}] $grid_y]
set bank_y       [expr {$spine_bottom + $channel_height}]
set spine_top    [expr {$bank_y + [snap_up $bank_height $grid_y] + $channel_height}]
set upper_tile_y [snap_up [expr {$spine_top + 1.0}] 0.048]
set die_height   [snap_up [expr {$upper_tile_y + $tile_height + $edge_y + $strip_height}] $row_height]

# The core is the whole die, so that the tiles lie inside it, but rows are
# kept in the spine and the input strips alone.
initialize_floorplan -site $::env(SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
set upper_strip [expr {$die_height - $strip_height}]
remove_rows 0 $strip_height $die_width $spine_bottom
remove_rows 0 $spine_top $die_width $upper_strip

# The rows at the die edge go too, since their outer rails would lie half
# outside the die and stay unconnected.
remove_rows 0 0 $die_width $row_height
remove_rows 0 [expr {$die_height - $row_height}] $die_width $die_height

utl::info FLW 205 [format "die %.3f x %.3f um, spine %.3f to %.3f um, strips below %.3f and above %.3f um" \
  $die_width $die_height $spine_bottom $spine_top $strip_height $upper_strip]

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Tiles 0 to 3 face the top edge and tiles 4 to 7 are mirrored to face the
# bottom edge, each with its bus pins outward.
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $tile_x $column]
  place_fixed [lindex $tiles $column] $x $upper_tile_y R0
  place_fixed [lindex $tiles [expr {$column + 4}]] $x $lower_tile_y MX
}

# ----------------------------------------------------------------------------
# Sensor corners
# ----------------------------------------------------------------------------

# Each tile's sensor corner sits at its outer left corner. The strip leaves
# its width free from the tile to the die edge, with no cells and no M1 to M4
# there, so that the corner meets the block edge.
set tech [ord::get_db_tech]
for {set column 0} {$column < 4} {incr column} {
  set x0 [lindex $tile_x $column]
  set x1 [expr {$x0 + $sensor}]
  foreach {y0 y1} [list 0 $lower_tile_y [expr {$upper_tile_y + $tile_height}] $die_height] {
    remove_rows $x0 $y0 $x1 $y1
    odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    foreach layer {M1 M2 M3 M4} {
      odb::dbObstruction_create $block [$tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
  }
}

# Row pieces left of the first corner are too short to reach a strap of the
# grid, so they go.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < [dbu 5.4]} {
    odb::dbRow_destroy $row
  }
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Column j sits under tile column j and holds banks 2j (mirrored) and 2j+1,
# with their pin edges facing the logic column between them.
set groups {}
for {set column 0} {$column < 4} {incr column} {
  set center  [expr {[lindex $tile_x $column] + $tile_width / 2}]
  set left_x  [snap_up [expr {$center - $column_width / 2 - $bank_width}] 0.054]
  set right_x [snap_up [expr {$left_x + $bank_width + $column_width}] 0.054]
  place_fixed [lindex $banks [expr {2 * $column}]] $left_x $bank_y MY
  place_fixed [lindex $banks [expr {2 * $column + 1}]] $right_x $bank_y R0
  lappend groups [list $left_x [expr {$right_x + $bank_width}]]
}

# No M5 along a bank's pin edge: the one router marker of run R16 was a V4
# via that a passing net dropped 0.05 um from bank 4's edge, between two of
# its pins, where the via's M4 pad came too close to the bank's obstruction.
# Pins are still reached on M4 and from M3.
set pin_halo 0.096
for {set column 0} {$column < 4} {incr column} {
  lassign [lindex $groups $column] left_x right_end
  set edges [list [expr {$left_x + $bank_width}] [expr {$left_x + $bank_width + $pin_halo}] \
                  [expr {$right_end - $bank_width - $pin_halo}] [expr {$right_end - $bank_width}]]
  foreach {x0 x1} $edges {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] [dbu $x0] [dbu $bank_y] \
      [dbu $x1] [dbu [expr {$bank_y + $bank_height}]]
  }
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Between bank columns no bank pin is near, so the bank row takes logic only
# in the logic columns and at the spine ends, where the read ports sit.
set bank_top [expr {$bank_y + $bank_height}]
for {set column 0} {$column < 3} {incr column} {
  set x0 [lindex $groups $column 1]
  set x1 [lindex $groups [expr {$column + 1}] 0]
  remove_rows $x0 $bank_y $x1 $bank_top
}

# Rows stop 1.08 um from a bank's sides, so that no cell crowds its pin edge,
# and 1.08 um from its top and bottom edges, where the grid's M5 straps stop
# at the bank's halo: with 0.5 um there, the rows just above the banks had no
# strap over them and dropped 16.1 mV at sign-off, against 6 mV around them
# (run R12).
set tap TAPCELL_ASAP7_75t_$::env(VT_TAG)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap -endcap_master $tap \
  -halo_width_x 1.08 -halo_width_y 1.08

# ----------------------------------------------------------------------------
# Seed: the block-root gate
# ----------------------------------------------------------------------------

# The block-root gate is fixed where the clock tree stage puts it, at the top
# of the spine under the clock pin, so that placement puts its enable logic
# beside it. The clock tree stage frees it again.

# Placed cells of each row, as x intervals in database units
proc row_intervals {row} {
  set box [$row getBBox]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
      continue
    }
    set ibox [$inst getBBox]
    if {[$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin] &&
        [$ibox xMin] < [$box xMax] && [$ibox xMax] > [$box xMin]} {
      lappend found [list [$ibox xMin] [$ibox xMax]]
    }
  }
  return $found
}

# Rows whose lower edge lies in [y0, y1) and which span [x0, x1], lowest
# first, each with its placed cells. Rows cut short by a bank's halo are left
# out.
proc window_rows {x0 y0 x1 y1} {
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [dbu $y0] || [$box yMin] >= [dbu $y1] ||
        [$box xMin] > [dbu $x0] || [$box xMax] < [dbu $x1]} {
      continue
    }
    lappend found [list [$box yMin] $row]
  }
  lmap pair [lsort -integer -index 0 $found] {
    set row [lindex $pair 1]
    list $row [row_intervals $row]
  }
}

# Fixes an instance in a row at the first free site at or right of x, within
# [x0, x1]. Returns the row's intervals with the instance added, or "" if the
# row has no room there.
proc seed_in_row {inst row intervals x x0 x1} {
  set box   [$row getBBox]
  set step  [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set lo    [expr {max([$box xMin], [dbu $x0])}]
  set hi    [expr {min([$box xMax], [dbu $x1])}]
  set x     [expr {max($lo, $x)}]
  set x     [expr {[$box xMin] + (($x - [$box xMin] + $step - 1) / $step) * $step}]
  while {$x + $width <= $hi} {
    set clear 1
    foreach interval $intervals {
      lassign $interval a b
      if {$x < $b && $x + $width > $a} {
        set clear 0
        set x [expr {[$box xMin] + (($b - [$box xMin] + $step - 1) / $step) * $step}]
        break
      }
    }
    if {$clear} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      return [concat $intervals [list [list $x [expr {$x + $width}]]]]
    }
  }
  return ""
}

# Spreads instances over the rows of a window, a few to each row at even
# steps across it.
proc seed_window {insts x0 y0 x1 y1} {
  set rows [window_rows $x0 $y0 $x1 $y1]
  if {![llength $rows]} {
    utl::error FLW 210 [format "no row in the seed window %.1f %.1f %.1f %.1f" $x0 $y0 $x1 $y1]
  }
  set count   [llength $insts]
  set per_row [expr {($count + [llength $rows] - 1) / [llength $rows]}]
  set pitch   [expr {([dbu $x1] - [dbu $x0]) / double($per_row)}]
  set index   0
  foreach inst $insts {
    set slot [expr {$index / [llength $rows]}]
    set r    [expr {$index % [llength $rows]}]
    lassign [lindex $rows $r] row intervals
    set x    [expr {int([dbu $x0] + ($slot + 0.5) * $pitch)}]
    set placed [seed_in_row $inst $row $intervals $x $x0 $x1]
    if {$placed eq ""} {
      set placed [seed_in_row $inst $row $intervals [dbu $x0] $x0 $x1]
    }
    if {$placed eq ""} {
      set box [$row getBBox]
      utl::error FLW 211 [format "no room for %s in the seed window %.1f to %.1f um, row %s from %.3f to %.3f um at %.3f um, %d rows, %d cells in the row" \
        [$inst getName] $x0 $x1 [$row getName] [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] \
        [llength $rows] [llength $intervals]]
    }
    lset rows $r 1 $placed
    incr index
  }
}

set root_gate [$block findInst $::env(ROOT_GATE)]
if {$root_gate eq "NULL"} {
  utl::error FLW 214 "no block-root gate $::env(ROOT_GATE)"
}
set left_box  [[$block findInst u_tile1] getBBox]
set right_box [[$block findInst u_tile2] getBBox]
set gate_x    [microns [expr {([$left_box xMax] + [$right_box xMin]) / 2}]]
set row_h     [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
seed_window [list $root_gate] [expr {$gate_x - 2}] [expr {$spine_top - 2 * $row_h}] \
  [expr {$gate_x + 2}] [expr {$spine_top - $row_h}]
