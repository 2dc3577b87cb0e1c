# ============================================================================
# supply_trim.tcl -- supply via stacks taken out where the router left a
# spacing marker against them
# ============================================================================
#
# The top's M5 straps do not stand on the M3 track grid (run record R23), so
# the M3 pads of a via stack from an M2 rail up to a strap can end a few nm
# from a signal wire on the next track. In run R25 detailed routing ended
# with one such marker after its five iterations: net12504 on the M3 track
# at x = 208.449 um, 3 nm from the pads of the VSS stack at
# (208.392, 187.380) um, which reach x = 208.437 um.
#
# For each spacing marker of the route stage between one supply net and
# signal nets, the supply net's via stack at that rail-to-strap crossing is
# taken out: its vias on every layer and the fill between their pads. The
# rail and the strap stay whole, and each keeps its other crossings, so the
# grid loses one of its rail connections; sign-off's static drop analysis
# measures the grid as it is left.
#
# The stage checks its own edit with the router's rule checker in a window
# around each crossing, before and after: the route report's marker must be
# there before, gone after, and no new marker may appear. Any marker that is
# not of this kind is left as it is, for sign-off's routing check.

# One marker of the router's report: type, layer, box in database units,
# and the source nets.
proc read_router_markers {file} {
  if {![file exists $file]} {
    utl::error FLW 310 "router marker report $file is missing"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set markers {}
  set type ""
  set srcs {}
  set number 0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set srcs {}
      continue
    }
    if {[regexp {^\s+srcs: (.*)$} $line -> text]} {
      set srcs [lmap src $text {expr {[string match net:* $src] ? [string range $src 4 end] : "($src)"}}]
      continue
    }
    if {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
           $line -> x1 y1 x2 y2 layer] && $type ne ""} {
      set box [lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}]
      lappend markers [list $type $layer $box $srcs]
      set type ""
      continue
    }
    close $handle
    utl::error FLW 311 "$file line $number is not a marker line: $line"
  }
  close $handle
  if {$type ne ""} {
    utl::error FLW 312 "$file ends inside a marker"
  }
  return $markers
}

proc box_touches {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 <= $bx2 + 1 && $bx1 <= $ax2 + 1 && $ay1 <= $by2 + 1 && $by1 <= $ay2 + 1}
}

# The via's shapes on one layer, placed.
proc via_layer_boxes {sbox layer} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  lassign [$sbox getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer} {
      lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                       [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  return $boxes
}

# Via and fill boxes of a supply net's stacks (not its rail arrays, nor its
# rails and straps) within a micron of a box: every special box smaller than
# a micron on each side.
proc stack_boxes {net near} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $near x1 y1 x2 y2
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMax] < $x1 - $dbu || [$sbox xMin] > $x2 + $dbu
          || [$sbox yMax] < $y1 - $dbu || [$sbox yMin] > $y2 + $dbu} {
        continue
      }
      if {[$sbox xMax] - [$sbox xMin] < $dbu && [$sbox yMax] - [$sbox yMin] < $dbu
          && [$sbox getWireShapeType] ne "FOLLOWPIN"} {
        lappend boxes $sbox
      }
    }
  }
  return $boxes
}

proc marker_key {marker} {
  lassign $marker type layer box srcs
  list $type $layer $box [lsort $srcs]
}

# The rule checker keeps the design that it read first for the rest of the
# session, so the windows after the edit are checked in a session of its own
# on a copy of the edited database.
proc window_markers {box name} {
  set block [ord::get_db_block]
  set file $::env(OUT)/reports/eco/supply_trim_$name.rpt
  drt::check_drc -box $box -output_file $file -marker_name $name
  set category [$block findMarkerCategory $name]
  if {$category eq "NULL"} {
    utl::error FLW 313 "the rule check of window $name left no marker category"
  }
  odb::dbMarkerCategory_destroy $category
  lmap marker [read_router_markers $file] {marker_key $marker}
}

proc windows_after_edit {windows} {
  set dir $::env(OUT)/reports/eco
  set copy $::env(OUT)/supply_trim_check.odb
  write_db $copy
  set script $dir/supply_trim_check.tcl
  set handle [open $script w]
  puts $handle "read_db $copy"
  foreach {name box} $windows {
    file delete $dir/supply_trim_$name.rpt
    puts $handle "drt::check_drc -box {$box} -output_file $dir/supply_trim_$name.rpt -marker_name $name"
  }
  close $handle
  set failed [catch {exec openroad -no_init -no_splash -threads $::env(NUM_THREADS) -exit $script \
                       > $dir/supply_trim_check.log 2>@1} message]
  file delete $copy
  if {$failed} {
    utl::error FLW 319 "the rule check after the edit failed ($message), see $dir/supply_trim_check.log"
  }
  set result {}
  foreach {name box} $windows {
    dict set result $name [lmap marker [read_router_markers $dir/supply_trim_$name.rpt] {marker_key $marker}]
  }
  return $result
}

# Returns the number of markers cleared, and writes what it did to report.
proc trim_supply_stacks {marker_file report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set markers [read_router_markers $marker_file]
  set lines {}
  set cleared 0
  set index 0
  set checks {}
  foreach marker $markers {
    incr index
    lassign $marker type layer box srcs
    set supplies {}
    set signals {}
    foreach src $srcs {
      set net [$block findNet $src]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        lappend supplies $net
      } else {
        lappend signals $src
      }
    }
    set where [format "%s on %s at (%.3f, %.3f) um, %s" $type $layer \
                 [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 1] / double($dbu)}] [join $srcs " and "]]
    if {![string match "*Spacing*" $type] || [llength $supplies] != 1 || ![llength $signals]
        || [llength [lsearch -all -glob $signals (*)]]} {
      lappend lines "left: $where (not a spacing marker between one supply net and signal nets)"
      continue
    }
    set supply [lindex $supplies 0]

    # The stack points: vias whose pads on the marker's layer touch the
    # marker, or that hold a fill box that touches it.
    set boxes [stack_boxes $supply $box]
    set points {}
    foreach sbox $boxes {
      if {![$sbox isVia]} {
        continue
      }
      set hit 0
      foreach pad [via_layer_boxes $sbox $layer] {
        if {[box_touches $pad $box]} {
          set hit 1
        }
      }
      foreach fill $boxes {
        if {!$hit && ![$fill isVia] && [[$fill getTechLayer] getName] eq $layer
            && [box_touches [list [$fill xMin] [$fill yMin] [$fill xMax] [$fill yMax]] $box]} {
          foreach pad [via_layer_boxes $sbox $layer] {
            if {[box_touches $pad [list [$fill xMin] [$fill yMin] [$fill xMax] [$fill yMax]]]} {
              set hit 1
            }
          }
        }
      }
      if {$hit} {
        lappend points [$sbox getViaXY]
      }
    }
    set points [lsort -unique $points]
    if {[llength $points] != 1} {
      lappend lines "left: $where ([llength $points] supply via stacks touch it)"
      continue
    }
    lassign [lindex $points 0] x y

    # Only a rail-to-strap crossing is taken apart: a follow-pin rail and a
    # stripe of the net must both pass through the point.
    set rail 0
    set strap 0
    foreach swire [$supply getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox xMin] > $x || [$sbox xMax] < $x || [$sbox yMin] > $y || [$sbox yMax] < $y} {
          continue
        }
        switch -- [$sbox getWireShapeType] {
          FOLLOWPIN { set rail 1 }
          STRIPE    { set strap 1 }
        }
      }
    }
    if {!$rail || !$strap} {
      utl::error FLW 314 "$where: the stack at ($x, $y) is not on a rail-to-strap crossing"
    }

    # The rule checker's view of a window around the crossing, before.
    set margin [expr {3 * $dbu}]
    set window [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
    set before [window_markers $window before$index]
    if {[marker_key $marker] ni $before} {
      utl::error FLW 315 "$where: the rule check does not find the route report's marker in its window"
    }

    set removed {}
    foreach sbox $boxes {
      if {[$sbox isVia]} {
        if {[$sbox getViaXY] ne [list $x $y]} {
          continue
        }
        set via [$sbox getTechVia]
        lappend removed [[expr {$via eq "NULL" ? [$sbox getBlockVia] : $via}] getName]
      } else {
        if {[$sbox xMin] > $x || [$sbox xMax] < $x || [$sbox yMin] > $y || [$sbox yMax] < $y} {
          continue
        }
        lappend removed "[[$sbox getTechLayer] getName] [$sbox getWireShapeType]"
      }
      odb::dbSBox_destroy $sbox
    }

    lappend checks [list $index $marker $where $window $before \
                      [format "%s stack at (%.3f, %.3f) um taken out: %s" [$supply getName] \
                         [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $removed ", "]]]
  }

  # The rule checker's view of the same windows after the edit.
  set windows {}
  foreach check $checks {
    lappend windows after[lindex $check 0] [lindex $check 3]
  }
  set afters [expr {[llength $checks] ? [windows_after_edit $windows] : {}}]
  foreach check $checks {
    lassign $check index marker where window before edit
    set after [dict get $afters after$index]
    if {[marker_key $marker] in $after} {
      utl::error FLW 316 "$where: the marker remains after its stack was taken out"
    }
    foreach key $after {
      if {$key ni $before} {
        utl::error FLW 317 "$where: taking out the stack made a new marker: $key"
      }
    }
    incr cleared
    lappend lines [format "cleared: %s; %s; window markers %d before, %d after" \
                     $where $edit [llength $before] [llength $after]]
  }
  set handle [open $report w]
  puts $handle "# Supply via stacks taken out at router markers (flow/scripts/supply_trim.tcl)"
  puts $handle "# route markers read: [llength $markers], cleared: $cleared"
  foreach line $lines {
    puts $handle $line
  }
  close $handle
  utl::info FLW 318 "[llength $markers] route markers, $cleared cleared by taking out supply via stacks, see $report"
  return $cleared
}
