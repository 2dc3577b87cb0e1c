# ============================================================================
# targets.tcl -- SLVT share, tile utilization and tile channels
# ============================================================================

set slvt_limit_pct  32.0
set channel_max_um  12.0
set sensor_um       12.0
set tile_names      {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

set failures 0
set rules    0

proc result {rule ok text} {
  global failures rules
  incr rules
  if {$ok} {
    puts [format "PASS  %-24s %s" $rule $text]
  } else {
    incr failures
    puts [format "FAIL  %-24s %s" $rule $text]
  }
}

proc finish {} {
  global failures rules
  puts "$rules rules, $failures failed"
  if {$failures > 0 || $rules == 0} {
    exit 1
  }
  exit 0
}

proc need_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    result setup 0 "$name is not set"
    finish
  }
  if {![file readable $::env($name)]} {
    result setup 0 "$::env($name) cannot be read"
    finish
  }
  return $::env($name)
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    result setup 0 "$path holds no block"
    finish
  }
  return [$chip getBlock]
}

# Logic cells of a block by threshold voltage. Taps, fill, decap and macros
# are left out, and a cell with no Vt suffix is listed as unknown.
proc count_vts {block} {
  set counts  [dict create L 0 R 0 SL 0]
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      lappend unknown [$master getName]
    }
  }
  return [list $counts [lsort -unique $unknown]]
}

proc slvt_rule {rule slvt all unknown} {
  if {[llength $unknown] > 0} {
    result $rule 0 "cells of unknown Vt: [lrange $unknown 0 3]"
    return
  }
  if {$all == 0} {
    result $rule 0 "no logic cells"
    return
  }
  set share [expr {100.0 * $slvt / $all}]
  result $rule [expr {$share <= $::slvt_limit_pct}] \
    [format "%.1f%% SLVT, %d of %d cells, at most %g%%" $share $slvt $all $::slvt_limit_pct]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set tile [open_block [need_file TARGETS_TILE_DB]]
set top  [open_block [need_file TARGETS_TOP_DB]]
set tile_master [$tile getName]
puts [format "INFO  %-24s %s" inputs "tile $::env(TARGETS_TILE_DB), top $::env(TARGETS_TOP_DB)"]

# ----------------------------------------------------------------------------
# SLVT share per level and over the block
# ----------------------------------------------------------------------------

lassign [count_vts $tile] tile_vts tile_unknown
lassign [count_vts $top]  top_vts  top_unknown
set tile_all [tcl::mathop::+ {*}[dict values $tile_vts]]
set top_all  [tcl::mathop::+ {*}[dict values $top_vts]]

slvt_rule slvt/xrf_tile [dict get $tile_vts SL] $tile_all $tile_unknown
slvt_rule slvt/xrf_top  [dict get $top_vts SL]  $top_all  $top_unknown

set copies 0
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    incr copies
  }
}
if {$copies != [llength $tile_names]} {
  result slvt/block 0 "the top holds $copies instances of $tile_master, expected [llength $tile_names]"
} else {
  slvt_rule slvt/block [expr {$copies * [dict get $tile_vts SL] + [dict get $top_vts SL]}] \
    [expr {$copies * $tile_all + $top_all}] [concat $tile_unknown $top_unknown]
}

# ----------------------------------------------------------------------------
# Final tile utilization
# ----------------------------------------------------------------------------

# On the basis of the starting utilization (core less the sensor corner),
# which the floorplan check holds to its target. This one is for the record.
set dbu       [$tile getDefUnits]
set core      [$tile getCoreArea]
set placeable [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $sensor_um * $sensor_um}]
set cell_area 0.0
set tap_area  0.0
foreach inst [$tile getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -- [$master getType] {
    CORE_WELLTAP { set tap_area [expr {$tap_area + $area}] }
    CORE_SPACER  {}
    default {
      if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
      }
    }
  }
}
puts [format "INFO  %-24s %.1f%% of %.0f um2 placeable core, %.1f%% with taps (no fill or decap)" \
        utilization/xrf_tile [expr {100.0 * $cell_area / $placeable}] $placeable \
        [expr {100.0 * ($cell_area + $tap_area) / $placeable}]]

# ----------------------------------------------------------------------------
# Channels between tiles
# ----------------------------------------------------------------------------

# Tiles are put in rows by their lower edge, and each row is read from left
# to right.
set dbu     [$top getDefUnits]
set rows    [dict create]
set missing {}
foreach name $tile_names {
  set inst [$top findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name]
}

if {[llength $missing] > 0} {
  result channels/tiles 0 "missing tile instances: $missing"
} else {
  set widths {}
  set bad    {}
  dict for {y members} $rows {
    set members [lsort -integer -index 0 $members]
    foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
      set width [expr {double([lindex $right 0] - [lindex $left 1]) / $dbu}]
      lappend widths [format "%s-%s %.3f" [lindex $left 2] [lindex $right 2] $width]
      if {$width <= 0.0 || $width > $channel_max_um} {
        lappend bad [lindex $widths end]
      }
    }
  }
  set edges {}
  foreach y [lsort -integer [dict keys $rows]] {
    lappend edges [format "%.3f" [expr {double($y) / $dbu}]]
  }
  result channels/rows [expr {[dict size $rows] == 2}] \
    "[dict size $rows] rows of tiles, expected 2, lower edges at [join $edges {, }] um"
  result channels/width [expr {[llength $bad] == 0 && [llength $widths] == 6}] \
    "[llength $widths] channels, at most $channel_max_um um: [join $widths {, }] um"
}

finish
