# ============================================================================
# scan_stitch.tcl -- scan chains stitched by placed location
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------------

# The level's own chains as scan port bits by clock root. The other bits of
# the top belong to the tiles, whose chains the RTL wires to the ports.
set chain_plans {
  xrf_tile {exch_clk {0 1 2 3}}
  xrf_top  {exch_clk {32 33 34 35 36 37 38} fab_clk {39}}
}
if {![dict exists $chain_plans $::env(DESIGN)]} {
  utl::error FLW 60 "no scan chain plan for $::env(DESIGN)"
}
set chain_plan [dict get $chain_plans $::env(DESIGN)]

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

# The port at the root of a clock net, through clock gates, buffers and
# inverters, with the number of inversions on the way
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[info exists clock_roots($name)]} {
    return $clock_roots($name)
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    set root [list "undriven:$name" 0]
  } elseif {[string match *dbBTerm* $driver]} {
    set root [list [$driver getName] 0]
  } else {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } elseif {[string match INV* $master]} {
      lassign [clock_root [[$inst findITerm A] getNet]] port inversions
      set root [list $port [expr {$inversions + 1}]]
    } else {
      set root [list "[$inst getName]:$master" 0]
    }
  }
  set clock_roots($name) $root
  return $root
}

# A flop whose data cone reaches a flop of another clock: the first stage of
# a synchronizer, or a register that takes held data across
proc receives_crossing {flop root} {
  set pending [list [[$flop findITerm D] getNet]]
  set seen    {}
  while {[llength $pending] && [llength $seen] < 5000} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_flop $inst]} {
      if {[lindex [clock_root [[$inst findITerm CLK] getNet]] 0] ne $root} {
        return 1
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    utl::error FLW 61 "scan port $name is missing or has no pin"
  }
  return [center [lindex [$bterm getBPins] 0]]
}

# Coordinates along the pin edge and into the die from it
proc edge_coordinates {edge point} {
  global die
  lassign $point x y
  switch $edge {
    south { return [list $x [expr {$y - [$die yMin]}]] }
    north { return [list $x [expr {[$die yMax] - $y}]] }
    west  { return [list $y [expr {$x - [$die xMin]}]] }
    east  { return [list $y [expr {[$die xMax] - $x}]] }
  }
}

proc nearest_edge {point} {
  global die
  lassign $point x y
  set distances [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
                      west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

# Orders one leg of a chain as a serpentine in bands parallel to the pin
# edge, going into the die or, with outward 0, coming back to the edge.
# Both legs of a chain take the same turn, so that they meet at the far end.
# Items are {name along depth}.
proc serpentine {items outward turn} {
  if {[llength $items] < 2} {
    return $items
  }
  set alongs [lmap item $items {lindex $item 1}]
  set depths [lmap item $items {lindex $item 2}]
  set area [expr {double([tcl::mathfunc::max {*}$alongs] - [tcl::mathfunc::min {*}$alongs] + 1)
                  * ([tcl::mathfunc::max {*}$depths] - [tcl::mathfunc::min {*}$depths] + 1)}]
  # For points spread evenly, a band of sqrt(3 A / n) gives the shortest
  # serpentine.
  set band [expr {max(1.0, sqrt(3.0 * $area / [llength $items]))}]
  set keyed {}
  foreach item $items {
    set row [expr {int([lindex $item 2] / $band)}]
    set along [lindex $item 1]
    set key [expr {($row + $turn) % 2 ? -$along : $along}]
    lappend keyed [list [expr {$outward ? $row : -$row}] $key $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# ----------------------------------------------------------------------------
# Scan flops by clock root
# ----------------------------------------------------------------------------

set groups    [dict create]
set left_out  {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] root inversions
  if {$inversions % 2} {
    lappend left_out "[$inst getName] (falling edge of $root)"
    continue
  }
  if {![dict exists $chain_plan $root]} {
    utl::error FLW 62 "scan flop [$inst getName] is clocked from $root, which has no chain"
  }
  dict lappend groups $root $inst
}
foreach entry $left_out {
  utl::warn FLW 63 "scan flop left out of the chains: $entry"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The flops of a clock are cut into strips across the edge that holds the
# chains' ports, one strip a chain, of equal counts. Each chain runs out of
# its strip's half nearer to its scan input and comes back in the other
# half, so that it starts and ends near its ports.
set chains [dict create]
dict for {root bits} $chain_plan {
  if {![dict exists $groups $root]} {
    utl::error FLW 64 "no scan flops on $root for chains $bits"
  }
  set flops [dict get $groups $root]

  set pin_points {}
  set x 0
  set y 0
  foreach bit $bits {
    set point [port_center "scan_in\[$bit\]"]
    lappend pin_points $point
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set edge [nearest_edge [list [expr {$x / [llength $bits]}] [expr {$y / [llength $bits]}]]]

  set items {}
  foreach flop $flops {
    lappend items [list [$flop getName] {*}[edge_coordinates $edge [center $flop]]]
  }
  set items [lsort -integer -index 1 $items]

  set ports {}
  foreach bit $bits point $pin_points {
    lappend ports [list $bit [lindex [edge_coordinates $edge $point] 0]]
  }
  set ports [lsort -integer -index 1 $ports]

  set count [llength $items]
  set start 0
  for {set strip 0} {$strip < [llength $ports]} {incr strip} {
    lassign [lindex $ports $strip] bit pin_along
    set size  [expr {$count / [llength $ports] + ($strip < $count % [llength $ports])}]
    set chunk [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size

    set half  [expr {($size + 1) / 2}]
    set low   [lrange $chunk 0 [expr {$half - 1}]]
    set high  [lrange $chunk $half end]
    set middle [lindex $chunk [expr {$half - 1}] 1]
    if {$pin_along <= $middle} {
      set order [concat [serpentine $low 1 0] [serpentine $high 0 0]]
    } else {
      set order [concat [serpentine $high 1 1] [serpentine $low 0 1]]
    }
    set names [lmap item $order {lindex $item 0}]

    # No chain ends on a synchronizer's first stage, where the scan output
    # port would load it. Held-data registers are kept from the end as well.
    if {[dict size $chain_plan] > 1} {
      set last [expr {[llength $names] - 1}]
      for {set index $last} {$index >= 0} {incr index -1} {
        if {![receives_crossing [$block findInst [lindex $names $index]] $root]} {
          break
        }
      }
      if {$index < 0} {
        utl::error FLW 65 "every flop of chain $bit takes data from another clock"
      }
      if {$index != $last} {
        set moved [lindex $names $last]
        lset names $last [lindex $names $index]
        lset names $index $moved
      }
    }
    dict set chains $bit [dict create root $root flops $names]
  }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

proc scan_input_net {bit} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$bit\]"] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 66 "scan_in\[$bit\] has no net"
  }
  # Through a port buffer, if one was placed
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $loads] > 0} {
    utl::error FLW 67 "scan_in\[$bit\] already has [llength $loads] loads"
  }
  return $net
}

# The RTL drives the scan outputs low. The tie cell, and the port buffer's
# tie if there is one, make way for the last flop of the chain.
proc drive_scan_output {bit source} {
  global db
  set block [ord::get_db_block]
  set net   [[$block findBTerm "scan_out\[$bit\]"] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 68 "scan_out\[$bit\] has no net"
  }
  set driver [net_driver $net]
  set input  ""
  set tie    ""
  if {$driver ne "NULL" && [string match *dbITerm* $driver]} {
    set inst [$driver getInst]
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
      set tie $inst
    } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      set tie_driver [net_driver [$input getNet]]
      if {$tie_driver ne "NULL" && [string match *dbITerm* $tie_driver]
          && [regexp {^TIE} [[[$tie_driver getInst] getMaster] getName]]} {
        set tie [$tie_driver getInst]
      }
    }
  }
  if {$tie eq "" && $driver ne "NULL"} {
    utl::error FLW 69 "scan_out\[$bit\] is driven by something other than a constant"
  }
  if {$input eq "" && [llength [$net getITerms]] > 1} {
    utl::error FLW 70 "the constant on scan_out\[$bit\] drives other loads too"
  }

  if {$input eq ""} {
    set location [expr {$tie ne "" ? [$tie getLocation] : [$source getLocation]}]
    if {$tie ne ""} {
      odb::dbInst_destroy $tie
      set tie ""
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$::env(VT_TAG)] scan_out_buffer_$bit]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    set input [$buffer findITerm A]
  } else {
    $input disconnect
  }
  $input connect [[$source findITerm QN] getNet]

  if {$tie ne ""} {
    set tie_net [[$tie findITerm [expr {[string match TIEHI* [[$tie getMaster] getName]] ? "H" : "L"}]] getNet]
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}

dict for {bit chain} $chains {
  set previous [scan_input_net $bit]
  foreach name [dict get $chain flops] {
    set flop [$block findInst $name]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  drive_scan_output $bit $flop
}

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

# Wire is the sum of the Manhattan distances between cell centres, from the
# scan input pin to the scan output pin.
set dbu [$block getDbUnitsPerMicron]
set text [format "%-5s  %6s  %-8s  %-8s  %8s  %s\n" chain length output clock wire_um "first flop, last flop"]
set order_text ""
set total 0
dict for {bit chain} [lsort -integer -stride 2 -index 0 $chains] {
  set names [dict get $chain flops]
  set point [port_center "scan_in\[$bit\]"]
  set wire  0
  set position 0
  foreach name $names {
    set next [center [$block findInst $name]]
    set wire [expr {$wire + abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
    set point $next
    append order_text [format "%-5d  %6d  %s\n" $bit [incr position] $name]
  }
  set next [port_center "scan_out\[$bit\]"]
  set wire [expr {$wire + abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
  set output [expr {[llength $names] % 2 ? "inverted" : "true"}]
  append text [format "%-5d  %6d  %-8s  %-8s  %8.1f  %s %s\n" $bit [llength $names] $output \
                 [dict get $chain root] [expr {double($wire) / $dbu}] [lindex $names 0] [lindex $names end]]
  incr total [llength $names]
}
append text [format "\n%d scan flops in %d chains, %d left out\n" $total [dict size $chains] [llength $left_out]]
foreach entry $left_out {
  append text "left out: $entry\n"
}
write_report $reports/scan_chains.txt $text

set file [open $reports/scan_order.txt w]
puts -nonewline $file $order_text
close $file
