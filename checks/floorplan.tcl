# ============================================================================
# floorplan.tcl -- floorplan and scan targets of a placed level
# ============================================================================
#
# openroad -exit checks/floorplan.tcl with CHECK_LEVEL (xrf_tile or xrf_top),
# CHECK_DB (the placed database), CHECK_START_DB (the floorplan database, for
# the starting utilization) and CHECK_SETTINGS (the level's flow settings).
# Every rule prints one PASS or FAIL line. A rule that cannot be evaluated
# fails, and any failure ends the run with exit code 1.

set failures 0
set rules    0

proc result {rule ok text} {
  global failures rules
  incr rules
  if {$ok} {
    puts [format "PASS  %-28s %s" $rule $text]
  } else {
    incr failures
    puts [format "FAIL  %-28s %s" $rule $text]
  }
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  setup                        $name is not set"
    exit 1
  }
  return $::env($name)
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# The value of a make variable in the level's settings file
proc setting {name} {
  set text [read [open [need CHECK_SETTINGS]]]
  if {![regexp -line "^${name}\\s*=\\s*(\\S+)" $text -> value]} {
    result settings/$name 0 "no setting $name in [need CHECK_SETTINGS]"
    return ""
  }
  return $value
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set level    [need CHECK_LEVEL]
set db_file  [need CHECK_DB]
set start_db [need CHECK_START_DB]
foreach file [list $db_file $start_db [need CHECK_SETTINGS]] {
  if {![file readable $file]} {
    puts "FAIL  setup                        $file cannot be read"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Tile rules
# ----------------------------------------------------------------------------

# Starting utilization of the placeable core (core less the sensor corner),
# on the floorplan database before any repair.
proc starting_utilization {start_db target tolerance sensor} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $start_db
  set block [[$db getChip] getBlock]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isBlock]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $sensor * $sensor}]
  set share [expr {100.0 * $cell_area / $core_area}]
  result utilization/start [expr {abs($share - $target) <= $tolerance}] \
    [format "%.1f%% of %.0f um2 placeable core, target %g +- %g" $share $core_area $target $tolerance]
  odb::dbDatabase_destroy $db
}

proc check_tile {block} {
  set die    [$block getDieArea]
  set width  [um [$die dx]]
  set height [um [$die dy]]
  result outline/aspect [expr {abs($width / $height - 2.0) < 0.02}] \
    [format "%.2f x %.2f um, ratio %.3f" $width $height [expr {$width / $height}]]

  set sensor 12.0
  starting_utilization [need CHECK_START_DB] 58.0 1.0 $sensor

  # Sensor corner: the outer (north) left corner of the tile
  set x0 [$die xMin]
  set y1 [$die yMax]
  set x1 [expr {$x0 + round($sensor * $::dbu)}]
  set y0 [expr {$y1 - round($sensor * $::dbu)}]

  set hard 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      set hard 1
    }
  }
  result sensor/placement_blockage $hard "hard placement blockage over the 12 x 12 um corner"

  foreach layer {M1 M2 M3 M4} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
        set covered 1
      }
    }
    result sensor/obstruction_$layer $covered "routing obstruction on $layer over the corner"
  }

  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      lappend intruders [$inst getName]
    }
  }
  result sensor/no_cells [expr {[llength $intruders] == 0}] "cells in the corner: [llength $intruders] [lrange $intruders 0 4]"

  set rails {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$wire getTechLayer] getName]
        }
        if {[regexp {^M[1-4]$} $layer] && [overlaps $wire $x0 $y0 $x1 $y1]} {
          lappend rails "[$net getName]/$layer"
        }
      }
    }
  }
  result sensor/no_rails [expr {[llength $rails] == 0}] "supply shapes on M1 to M4 in the corner: [llength $rails] [lrange $rails 0 3]"

  # Pins: the bus on the outer edge in bit order on M5, the rest on the inner edge
  set bus_x {}
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      lappend misplaced "$name has [llength $boxes] shapes"
      continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {[regexp {^bus_(data|check)\[(\d+)\]$|^bus_valid$} $name -> field bit]} {
      if {[$box yMax] != [$die yMax] || $layer ne "M5" || [$box xMin] < $x1} {
        lappend misplaced "$name at [um [$box xMin]],[um [$box yMin]] on $layer"
      }
      # Each half of the word sits beside its own check bits
      if {$field eq "data"} {
        set order [expr {$bit < 64 ? $bit : 73 + $bit - 64}]
      } elseif {$field eq "check"} {
        set order [expr {$bit < 8 ? 64 + $bit : 137 + $bit - 8}]
      } else {
        set order 72
      }
      lappend bus_x [list $order [$box xMin]]
    } elseif {[$bterm getSigType] ni {POWER GROUND}} {
      if {[$box yMin] != [$die yMin]} {
        lappend misplaced "$name at [um [$box xMin]],[um [$box yMin]] is not on the inner edge"
      }
    }
  }
  result pins/sides [expr {[llength $misplaced] == 0}] "misplaced pins: [llength $misplaced] [lrange $misplaced 0 3]"

  set sorted [lsort -integer -index 0 $bus_x]
  set ordered [expr {[llength $sorted] == 145}]
  set previous -1
  foreach pair $sorted {
    if {[lindex $pair 1] <= $previous} {
      set ordered 0
    }
    set previous [lindex $pair 1]
  }
  result pins/bus_order $ordered "[llength $sorted] of 145 bus pins, x rising in the order data 0-63, check 0-7, valid, data 64-127, check 8-15"
}

# ----------------------------------------------------------------------------
# Top rules
# ----------------------------------------------------------------------------

proc check_top {block} {
  set tiles {}
  set banks {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "xrf_tile"} {
      lappend tiles $inst
    } elseif {$master eq "fakeram_256x128"} {
      lappend banks $inst
    }
  }
  result macros/count [expr {[llength $tiles] == 8 && [llength $banks] == 8}] "[llength $tiles] tiles, [llength $banks] banks"

  # Tiles: 0 to 3 above the spine in R0, 4 to 7 below it in MX
  set wrong {}
  foreach inst $tiles {
    regexp {u_tile(\d)} [$inst getName] -> index
    set want [expr {$index < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $want || ![$inst isFixed]} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  result macros/tile_orientation [expr {[llength $wrong] == 0}] "wrong: $wrong"

  # Channels between adjacent tiles of a row
  set widths {}
  foreach row {{0 1 2 3} {4 5 6 7}} {
    set boxes {}
    foreach index $row {
      foreach inst $tiles {
        if {[regexp "u_tile$index\$" [$inst getName]]} {
          lappend boxes [$inst getBBox]
        }
      }
    }
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
      lappend widths [um [expr {[$right xMin] - [$left xMax]}]]
    }
  }
  set widest [tcl::mathfunc::max {*}$widths]
  set narrowest [tcl::mathfunc::min {*}$widths]
  result channels/width [expr {$widest <= 12.0 && $narrowest > 0.0 && [llength $widths] == 6}] "tile channels $widths um, at most 12"

  # Banks: in pairs facing each other, MY on the left and R0 on the right
  set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
  set wrong {}
  foreach {left right} $sorted {
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0" || ![$left isFixed] || ![$right isFixed]} {
      lappend wrong "[$left getName] [$left getOrient] / [$right getName] [$right getOrient]"
    }
  }
  result macros/bank_orientation [expr {[llength $wrong] == 0 && [llength $sorted] == 8}] "wrong pairs: $wrong"
}

# ----------------------------------------------------------------------------
# Rules of both levels
# ----------------------------------------------------------------------------

proc check_scan {block} {
  set plain {}
  set scan 0
  set synchronizers 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr scan
    } elseif {[string match DFFASRHQN* $master]} {
      incr synchronizers
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend plain "[$inst getName] ($master)"
    }
  }
  result scan/flops [expr {[llength $plain] == 0 && $scan > 0}] \
    "$scan scan flops, $synchronizers reset synchronizer flops, [llength $plain] plain flops [lrange $plain 0 2]"
  check_chains $block
}

# The driver of a net behind buffers, inverters and clock gates: an instance
# pin, a port or NULL, with the number of inversions on the way
proc trace_driver {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver NULL
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      if {[string match INV* $master]} {
        incr inversions
      }
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      return [list $driver $inversions]
    }
  }
  return [list NULL $inversions]
}

proc driver_name {driver} {
  if {$driver eq "NULL"} {
    return "nothing"
  } elseif {[string match *dbBTerm* $driver]} {
    return "port [$driver getName]"
  }
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

# Chains are traced back from each scan output through the flops' scan
# inputs to the scan input of the same bit. The level's own chains must
# hold every scan flop on a rising clock exactly once, in balanced chains
# of one clock each. At the top, the tiles' chains go straight to their ports.
proc check_chains {block} {
  set plans {
    xrf_tile {exch_clk {0 1 2 3}}
    xrf_top  {exch_clk {32 33 34 35 36 37 38} fab_clk {39}}
  }
  set plan [dict get $plans $::level]

  set flops [dict create]
  set left_out {}
  set enables {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [trace_driver [[$inst findITerm CLK] getNet]] root inversions
    if {$inversions % 2} {
      lappend left_out [$inst getName]
      continue
    }
    dict set flops [$inst getName] [list [driver_name $root] 0]
    set enable [lindex [trace_driver [[$inst findITerm SE] getNet]] 0]
    if {[driver_name $enable] ne "port scan_en"} {
      lappend enables "[$inst getName] from [driver_name $enable]"
    }
  }
  result scan/chain_enable [expr {[llength $enables] == 0 && [dict size $flops] > 0}] \
    "scan flops whose SE is not scan_en: [llength $enables] [lrange $enables 0 2]"

  set broken {}
  set clocks {}
  set lengths [dict create]
  dict for {clock bits} $plan {
    foreach bit $bits {
      set length 0
      set seen {}
      lassign [trace_driver [[$block findBTerm "scan_out\[$bit\]"] getNet]] driver
      while {1} {
        set name [driver_name $driver]
        if {$name eq "port scan_in\[$bit\]"} {
          dict lappend lengths $clock $length
          break
        }
        set flop [expr {[string match *dbITerm* $driver] ? [[$driver getInst] getName] : ""}]
        if {![string match */QN $name] || ![dict exists $flops $flop] || [dict exists $seen $flop]} {
          lappend broken "chain $bit reaches $name"
          break
        }
        dict set seen $flop 1
        lassign [dict get $flops $flop] root count
        dict set flops $flop [list $root [incr count]]
        if {$root ne "port $clock"} {
          lappend clocks "chain $bit holds $flop on $root"
        }
        incr length
        lassign [trace_driver [[[$driver getInst] findITerm SI] getNet]] driver
      }
    }
  }
  result scan/chains [expr {[llength $broken] == 0}] \
    "[llength [concat {*}[dict values $plan]]] chains from scan_in to scan_out, broken: [llength $broken] [lrange $broken 0 1]"
  result scan/chain_clocks [expr {[llength $clocks] == 0}] "flops on another clock than their chain's: [llength $clocks] [lrange $clocks 0 1]"

  set spread {}
  set balanced [expr {[dict size $lengths] == [dict size $plan]}]
  dict for {clock counts} $lengths {
    set low  [tcl::mathfunc::min {*}$counts]
    set high [tcl::mathfunc::max {*}$counts]
    lappend spread "$clock $low to $high"
    if {$high - $low > 1} {
      set balanced 0
    }
  }
  result scan/chain_balance $balanced "flops per complete chain: [join $spread {, }], within one flop"

  set outside {}
  set repeated {}
  dict for {flop entry} $flops {
    set count [lindex $entry 1]
    if {$count == 0} {
      lappend outside $flop
    } elseif {$count > 1} {
      lappend repeated $flop
    }
  }
  result scan/chain_membership [expr {[llength $outside] == 0 && [llength $repeated] == 0 && [dict size $flops] > 0}] \
    "[dict size $flops] scan flops, in no chain: [llength $outside] [lrange $outside 0 1], in several: [llength $repeated], on a falling edge and left out: [llength $left_out]"

  if {$::level eq "xrf_top"} {
    set miswired {}
    for {set bit 0} {$bit < 32} {incr bit} {
      set pin "u_tile[expr {$bit / 4}]/scan_out\[[expr {$bit % 4}]\]"
      set name [driver_name [lindex [trace_driver [[$block findBTerm "scan_out\[$bit\]"] getNet]] 0]]
      if {$name ne $pin} {
        lappend miswired "scan_out\[$bit\] from $name"
      }
      set pin "u_tile[expr {$bit / 4}]/scan_in\[[expr {$bit % 4}]\]"
      set inst [$block findInst u_tile[expr {$bit / 4}]]
      set name [driver_name [lindex [trace_driver [[$inst findITerm "scan_in\[[expr {$bit % 4}]\]"] getNet]] 0]]
      if {$name ne "port scan_in\[$bit\]"} {
        lappend miswired "$pin from $name"
      }
    }
    result scan/tile_chains [expr {[llength $miswired] == 0}] "tile chains not on their own ports: [llength $miswired] [lrange $miswired 0 1]"
  }
}

proc check_layers {block top_layer} {
  set highest 0
  set wanted [string range $top_layer 1 end]
  set over {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set number [string range [[$box getTechLayer] getName] 1 end]
        if {$number > $wanted} {
          lappend over [$bterm getName]
        }
      }
    }
  }
  set setting [setting MAX_ROUTING_LAYER]
  result layers/setting [expr {$setting eq $top_layer}] "MAX_ROUTING_LAYER is $setting, specification $top_layer"
  result layers/pins [expr {[llength $over] == 0}] "signal pins above $top_layer: [llength $over]"
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result placement/all_placed [expr {$unplaced == 0}] "$unplaced unplaced instances"

set outcome [catch {
  switch $level {
    xrf_tile {
      check_tile $block
      check_layers $block M6
    }
    xrf_top {
      check_top $block
      check_layers $block M7
    }
    default {
      result setup 0 "unknown level $level"
    }
  }
  check_scan $block
} message]
if {$outcome} {
  result run 0 "the check stopped: $message"
}

puts "$rules rules, $failures failed"
if {$failures > 0 || $rules == 0} {
  exit 1
}
