# ============================================================================
# congestion.tcl -- global route of the placed top and its channel usage
# ============================================================================

set checkpoint $::env(OUT)/place.odb
source $::env(SCRIPTS)/load.tcl
source $::env(SCRIPTS)/checks.tcl
set reports $::env(OUT)/reports/congestion
file mkdir $reports

read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The layers and adjustments of the flow's global route stage, so that the
# router sees the capacity that it will see there. Congestion is allowed,
# so that the overflow is reported instead of stopping the run.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $reports/overflow.rpt
write_global_route_segments $reports/segments.txt

# ----------------------------------------------------------------------------
# Channels and logic columns
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The spine spans the rows, and the bank row spans the banks.
set spine_bottom [[$block getDieArea] yMax]
set spine_top    0
foreach row [$block getRows] {
  set spine_bottom [expr {min($spine_bottom, [[$row getBBox] yMin])}]
  set spine_top    [expr {max($spine_top, [[$row getBBox] yMax])}]
}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [$inst getBBox]
  }
}
set banks [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $banks]
set bank_bottom [[lindex $banks 0] yMin]
set bank_top    [[lindex $banks 0] yMax]

# Tracks per um of each layer, from the track grids
proc tracks_per_um {layer} {
  set block [ord::get_db_block]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set count [llength [$grid getGridY]]
    set span  [[$block getDieArea] dy]
  } else {
    set count [llength [$grid getGridX]]
    set span  [[$block getDieArea] dx]
  }
  expr {double($count) / $span * [$block getDbUnitsPerMicron]}
}

# Route segments of each layer as {x0 y0 x1 y1}
set horizontal {M2 M4 M6}
set vertical   {M3 M5 M7}
set file [open $reports/segments.txt]
while {[gets $file line] >= 0} {
  if {[llength $line] != 6} {
    continue
  }
  lassign $line x0 y0 layer0 x1 y1 layer1
  if {$layer0 ne $layer1} {
    continue
  }
  lappend segments($layer0) [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                                  [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}
close $file

# Wires across an upright cut at x between y0 and y1, per horizontal layer
proc wires_across_x {x y0 y1} {
  global segments horizontal
  set counts {}
  foreach layer $horizontal {
    set count 0
    if {[info exists segments($layer)]} {
      foreach segment $segments($layer) {
        lassign $segment sx0 sy sx1
        if {$sy >= $y0 && $sy < $y1 && $sx0 < $x && $sx1 > $x} {
          incr count
        }
      }
    }
    lappend counts $count
  }
  return $counts
}

# Wires across a level cut at y between x0 and x1, per upright layer
proc wires_across_y {y x0 x1} {
  global segments vertical
  set counts {}
  foreach layer $vertical {
    set count 0
    if {[info exists segments($layer)]} {
      foreach segment $segments($layer) {
        lassign $segment sx sy0 sx1 sy1
        if {$sx >= $x0 && $sx < $x1 && $sy0 < $y && $sy1 > $y} {
          incr count
        }
      }
    }
    lappend counts $count
  }
  return $counts
}

# A channel's share compares its wires with the same usable tracks as the
# floorplan's sizing: half of M2, all of M4, M6 less its straps.
set usable(M2) [expr {0.5 * 6 / 0.27}]
set usable(M4) [tracks_per_um M4]
set usable(M6) [expr {[tracks_per_um M6] * (1 - 0.704 / 5.4)}]
set usable(M3) [expr {0.5 * [tracks_per_um M3]}]
set usable(M5) [expr {[tracks_per_um M5] * (1 - 0.336 / 5.4)}]
set usable(M7) [expr {[tracks_per_um M7] * (1 - 1.216 / 10.8)}]

# ----------------------------------------------------------------------------
# Tracks and outlines for the map
# ----------------------------------------------------------------------------

# congestion_map.py reads its capacities from here, so the map and the
# tables below divide by the same usable tracks.
set tech [[ord::get_db] getTech]
set file [open $reports/tracks.txt w]
puts $file [format "# %-6s %-10s %s" layer direction tracks_per_um]
foreach layer [concat $horizontal $vertical] {
  puts $file [format "%-8s %-10s %8.3f" $layer [[$tech findLayer $layer] getDirection] $usable($layer)]
}
close $file

# A macro blocks its whole outline on every layer that its master
# obstructs, which holds for the bank and tile abstracts.
set die        [$block getDieArea]
set gcell_grid [$block getGCellGrid]
set gcells_x   [$gcell_grid getGridX]
set gcells_y   [$gcell_grid getGridY]
set file [open $reports/layout.txt w]
puts $file "design [$block getName]"
puts $file "dbu    $dbu"
puts $file "die    [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $file [format "gcell  %d %d %d %d" [lindex $gcells_x 0] [expr {[lindex $gcells_x 1] - [lindex $gcells_x 0]}] \
                                       [lindex $gcells_y 0] [expr {[lindex $gcells_y 1] - [lindex $gcells_y 0]}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set blocked {}
  foreach obstruction [$master getObstructions] {
    if {![$obstruction isVia]} {
      lappend blocked [[$obstruction getTechLayer] getName]
    }
  }
  set box [$inst getBBox]
  puts $file "macro [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]\
    [lsort -unique $blocked]"
}
close $file

set text "Wires across cuts of the crossbar channels, every 10 um\n\n"
append text [format "%-8s %8s %6s %6s %6s %7s %7s\n" channel x_um M2 M4 M6 wires share]
set die_width [[$block getDieArea] xMax]
set channels [list upper $bank_top $spine_top lower $spine_bottom $bank_bottom]
foreach {name y0 y1} $channels {
  set height [expr {double($y1 - $y0) / $dbu}]
  set capacity [expr {$height * ($usable(M2) + $usable(M4) + $usable(M6))}]
  set worst 0.0
  set sum 0.0
  set cuts 0
  for {set x [expr {5 * $dbu}]} {$x < $die_width} {incr x [expr {10 * $dbu}]} {
    set counts [wires_across_x $x $y0 $y1]
    set wires [tcl::mathop::+ {*}$counts]
    set share [expr {100.0 * $wires / $capacity}]
    append text [format "%-8s %8.1f %6d %6d %6d %7d %6.0f%%\n" $name [expr {double($x) / $dbu}] {*}$counts $wires $share]
    set worst [expr {max($worst, $share)}]
    set sum [expr {$sum + $share}]
    incr cuts
  }
  set summary($name) [format "%-8s %5.1f um high, %6.0f usable tracks, share mean %3.0f%%, worst %3.0f%%" \
                        $name $height $capacity [expr {$sum / $cuts}] $worst]
}

append text "\nWires across level cuts of the logic columns, every 8.4 um of bank height\n\n"
append text [format "%-8s %8s %6s %6s %6s %7s %7s\n" column y_um M3 M5 M7 wires share]
for {set column 0} {$column < [llength $banks] / 2} {incr column} {
  set x0 [[lindex $banks [expr {2 * $column}]] xMax]
  set x1 [[lindex $banks [expr {2 * $column + 1}]] xMin]
  set width [expr {double($x1 - $x0) / $dbu}]
  set capacity [expr {$width * ($usable(M3) + $usable(M5) + $usable(M7))}]
  set worst 0.0
  for {set step 0} {$step < 10} {incr step} {
    set y [expr {$bank_bottom + ($step + 0.5) * ($bank_top - $bank_bottom) / 10}]
    set counts [wires_across_y $y $x0 $x1]
    set wires [tcl::mathop::+ {*}$counts]
    set share [expr {100.0 * $wires / $capacity}]
    append text [format "%-8s %8.1f %6d %6d %6d %7d %6.0f%%\n" column$column [expr {double($y) / $dbu}] {*}$counts $wires $share]
    set worst [expr {max($worst, $share)}]
  }
  set summary(column$column) [format "%-8s %5.1f um wide, %6.0f usable tracks, worst share %3.0f%%" \
                                column$column $width $capacity $worst]
}

# Overflow in the router's report by region. The report lists at most
# 20,000 gcells, so the router's own total in the log is the full figure.
set overflow [dict create upper 0 lower 0 banks 0 tiles 0]
set listed 0
if {[file exists $reports/overflow.rpt]} {
  set file [open $reports/overflow.rpt]
  set report [read $file]
  close $file
  set pattern {overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)}
  foreach {-> amount x0 y0 x1 y1} [regexp -all -inline $pattern $report] {
    set y [expr {($y0 + $y1) / 2 * $dbu}]
    if {$y >= $bank_top && $y < $spine_top} {
      dict incr overflow upper $amount
    } elseif {$y >= $spine_bottom && $y < $bank_bottom} {
      dict incr overflow lower $amount
    } elseif {$y >= $bank_bottom && $y < $bank_top} {
      dict incr overflow banks $amount
    } else {
      dict incr overflow tiles $amount
    }
    incr listed
  }
}

set head "Crossbar channels and logic columns after global route\n\n"
foreach name [lsort [array names summary]] {
  append head "$summary($name)\n"
}
if {[file exists $reports/overflow.rpt]} {
  append head "\nOverflow of $listed listed gcells: upper channel [dict get $overflow upper],\
    lower channel [dict get $overflow lower], bank row [dict get $overflow banks],\
    tile rows [dict get $overflow tiles]\n\n"
} else {
  # The router writes no report without overflow, so its absence is stated
  # rather than counted as zero.
  append head "\nThe router wrote no overflow report; its total is in the log.\n\n"
}
set file [open $reports/channels.txt w]
puts -nonewline $file $head$text
close $file
puts $head
