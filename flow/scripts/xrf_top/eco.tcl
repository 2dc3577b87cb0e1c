# ============================================================================
# eco.tcl -- block top setup ECO by threshold swap
# ============================================================================

set checkpoint $::env(OUT)/route.odb
set corners    {SS FF}
source $::env(SCRIPTS)/load.tcl
source $::env(SCRIPTS)/checks.tcl
source $::env(SCRIPTS)/report.tcl
set reports $::env(OUT)/reports/eco
file mkdir $reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply via stacks at router markers
# ----------------------------------------------------------------------------

# A supply via stack whose M3 pads close the next signal track is taken out
# at its rail-to-strap crossing where the route stage left a spacing marker
# against it (see supply_trim.tcl). This moves no cell and no signal wire.
source $::env(SCRIPTS)/supply_trim.tcl
set marker_file $::env(OUT)/reports/route/drc.rpt
set cleared [trim_supply_stacks $marker_file $reports/supply_trim.txt]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

foreach corner $corners {
  read_spef -corner $corner $::env(OUT)/route.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
report_corner_timing $reports/before $corners
set hold_before [expr {min([worst_slack -min -scene SS], [worst_slack -min -scene FF])}]

# ----------------------------------------------------------------------------
# Threshold swap
# ----------------------------------------------------------------------------

# The three threshold flavours of a cell share its outline and pins, so a
# swap leaves every route in place. Buffering and sizing would need new
# routes, and the resizer builds those from incremental global routes that a
# detailed-routed database does not have (RSZ-0074 in run R15). The
# resizer's own threshold move stops in the global router's callback on a
# database that was not globally routed in the session, so the swaps are
# made here, on the worst path of each failing endpoint.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lsort $shapes
}

# Cells driving the given pins and their threshold one step faster (setup)
# or slower (hold), where the other check keeps its margin. A clock gate
# whose enable misses setup is itself made faster, since its setup time is
# the part of such a path that is left where the enable logic is SLVT
# already: in run R27 an LVT gate took 29 ps off the enable check of
# u_receive.u_response_gate on placement parasitics. Its gated clock comes
# a few ps earlier, and the hold passes below see that. Registers are
# only made slower, since their clock-to-output time sets the hold of the
# scan chains too. A slower register serves a scan hop with no cell between
# its two flops: in run R23 g_link[7].u_link.phase_count[11] to the clk_en
# scan input missed hold by 0.3 ps at SS, with no other cell to swap.
set faster_flavour {R L L SL}
set slower_flavour {SL L L R}

proc swap_candidates {pins check} {
  set db [ord::get_db]
  set steps [expr {$check eq "setup" ? $::faster_flavour : $::slower_flavour}]
  set found [dict create]
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    set name [$master getName]
    set gate_enable [expr {$check eq "setup" && [regexp {^ICG} $name] && [get_property $pin lib_pin_name] eq "ENA"}]
    if {[get_property $pin direction] ne "output" && !$gate_enable} {
      continue
    }
    if {[$master isBlock] || [$inst isDoNotTouch] || ([regexp {^(ICG|DHL|DLL|TIE)} $name] && !$gate_enable)} {
      continue
    }
    if {$check eq "setup" && [regexp {^(SDF|DFF)} $name]} {
      continue
    }
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavour]
        || ![dict exists $steps $flavour]} {
      continue
    }
    set other [$db findMaster $stem[dict get $steps $flavour]]
    if {$other eq "NULL" || [pin_shapes $master] ne [pin_shapes $other]} {
      continue
    }
    if {$check eq "setup" && !$gate_enable && [get_property $pin slack_min] < $::env(ECO_HOLD_KEEP)} {
      continue
    }
    if {$check eq "hold" && [get_property $pin slack_max] < $::env(ECO_SETUP_KEEP)} {
      continue
    }
    dict set found [$inst getName] [list $inst $other]
  }
  return $found
}

# Pins of the worst path of each endpoint under the margin. They are taken
# from every path first, since a slack query can free the paths found so far.
proc failing_pins {check scene margin} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000 \
              -endpoint_path_count 1 -slack_max $margin]
  set pins {}
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      lappend pins [get_property $point pin]
    }
  }
  list [llength $ends] [lsort -unique $pins]
}

# ----------------------------------------------------------------------------
# Tile clock pins
# ----------------------------------------------------------------------------

# The bus inputs are launched from the reference register and captured at
# the tile clock pins, whose arrivals move apart in routing: in run R23 the
# reference came out 29 ps earlier and tile 1's pin 19 ps later than in
# run R22 (same tree), and the bus inputs of tiles 1 to 3 missed hold by up
# to 30 ps at SS with only a port buffer on the path. Each tile pin has a
# delay chain of its own (clock_pad_* cells, from the pin back), whose cells
# are swapped one step faster, one at a time, until hold into the tile
# reaches ECO_TILE_HOLD_TARGET at SS and FF. A swap is undone where hold of
# the paths that the tile launches falls under ECO_HOLD_MARGIN, or setup
# into the tile under ECO_SETUP_MARGIN.
proc tile_slack {tile check direction scenes} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst ""
  foreach scene $scenes {
    if {$direction eq "into"} {
      set pins [get_pins -of_objects [get_cells $tile] -filter "direction == input"]
      set ends [find_timing_paths -path_delay $delay -to $pins -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -path_delay $delay -from [get_pins $tile/$::env(CLOCK_PORT)] -scenes $scene \
                  -group_path_count 1 -endpoint_path_count 1]
    }
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    utl::error FLW 157 "no $check path $direction $tile"
  }
  return $worst
}

proc tile_chain {inst} {
  set chain {}
  set net [[$inst findITerm $::env(CLOCK_PORT)] getNet]
  while {1} {
    set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}}] 0]
    if {$driver eq "" || ![string match clock_pad_* [$driver getName]]} {
      return $chain
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
}

set db [ord::get_db]
set tile_swaps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TILE_CELL)} {
    continue
  }
  set tile  [$inst getName]
  set hold  [tile_slack $tile hold into {SS FF}]
  set start $hold
  set moved 0
  foreach buffer [tile_chain $inst] {
    if {$hold >= $::env(ECO_TILE_HOLD_TARGET)} {
      break
    }
    set master [$buffer getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem flavour] ||
        ![dict exists $faster_flavour $flavour]} {
      continue
    }
    $buffer swapMaster [$db findMaster $stem[dict get $faster_flavour $flavour]]
    if {[tile_slack $tile hold from {SS FF}] < $::env(ECO_HOLD_MARGIN) ||
        [tile_slack $tile setup into SS] < $::env(ECO_SETUP_MARGIN)} {
      $buffer swapMaster $master
      break
    }
    set hold [tile_slack $tile hold into {SS FF}]
    incr moved
  }
  utl::info FLW 156 [format "%s: %d clock chain cells swapped faster, hold into the tile %.1f to %.1f ps" \
                       $tile $moved $start $hold]
  incr tile_swaps $moved
}

set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set swapped [dict create setup 0 hold 0]
foreach {check scenes margin} [list setup SS $::env(ECO_SETUP_MARGIN) hold {SS FF} $::env(ECO_HOLD_MARGIN)] {
  for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
    set moves [dict create]
    set count 0
    foreach scene $scenes {
      lassign [failing_pins $check $scene $margin] ends pins
      incr count $ends
      set moves [dict merge $moves [swap_candidates $pins $check]]
    }
    utl::info FLW 150 "$check pass $pass: $count endpoints under $margin ps, [dict size $moves] cells to swap"
    if {![dict size $moves]} {
      break
    }
    dict for {name move} $moves {
      lassign $move inst other
      $inst swapMaster $other
    }
    dict incr swapped $check [dict size $moves]
  }
}

# ----------------------------------------------------------------------------
# Hold by capture clock swap
# ----------------------------------------------------------------------------

# An endpoint that still misses hold after these passes has no slower
# flavour left on its data path that setup allows. Its capture register
# is then tried one step slower, and the clock cells above it one step
# faster, one at a time from the register back, up to the first trunk cell
# or a net that also clocks a macro. A swap is undone where a check at the
# registers and clock gates below the cell falls under its margin
# (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN) and below where it stood, and the walk
# ends there. In run R28 u_phase.run to u_phase.count[15] missed hold at FF
# by 7.3 ps: the launch register sat on a free leaf 120 ps ahead of the
# capture register, whose setup had 105 ps to spare, and the one cell on
# the path with a slower flavour left had 19.7 ps of setup.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return -code error "$net clocks a macro"
    }
    set name [$master getName]
    if {[regexp {^ICG} $name]} {
      lappend sinks $inst
    }
    if {[regexp {^(BUF|INV|ICG)} $name]} {
      lappend sinks {*}[clock_sinks [[$inst getFirstOutput] getNet]]
    } elseif {![regexp {^ICG} $name]} {
      lappend sinks $inst
    }
  }
  return $sinks
}

# Worst setup into and from the sinks at SS, and hold into and from them at
# SS and FF (ps)
proc sink_slacks {sinks} {
  set cells {}
  set registers {}
  foreach inst $sinks {
    set cell [get_cells [$inst getName]]
    lappend cells $cell
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      lappend registers $cell
    }
  }
  set inputs [get_pins -of_objects $cells -filter "direction == input && lib_pin_name != CLK"]
  set slacks {}
  foreach {delay direction scene} {max to SS max from SS min to SS min to FF min from SS min from FF} {
    set objects [expr {$direction eq "to" ? $inputs : $registers}]
    set worst 1e30
    if {[llength $objects]} {
      foreach path_end [find_timing_paths -path_delay $delay -$direction $objects -scenes $scene \
                          -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
      }
    }
    lappend slacks $worst
  }
  return $slacks
}

proc slacks_hold {before after} {
  set margins [list $::env(ECO_SETUP_MARGIN) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) \
                 $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_MARGIN)]
  foreach old $before new $after margin $margins {
    if {$new < min($old, $margin)} {
      return 0
    }
  }
  return 1
}

proc endpoint_hold {pin} {
  set worst 1e30
  foreach scene {SS FF} {
    foreach path_end [find_timing_paths -path_delay min -to $pin -scenes $scene] {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
  }
  return $worst
}

# One step of the walk: 1 for a swap kept, 0 for a cell with no flavour to
# go to, -1 for a swap undone or a cell above a macro's clock.
proc clock_swap {inst flavours pin} {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem flavour]
      || ![dict exists $flavours $flavour]} {
    return 0
  }
  set other [[ord::get_db] findMaster $stem[dict get $flavours $flavour]]
  if {$other eq "NULL" || [pin_shapes $master] ne [pin_shapes $other]} {
    return 0
  }
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    set sinks [list $inst]
  } elseif {[catch {clock_sinks [[$inst getFirstOutput] getNet]} sinks]} {
    return -1
  }
  set before [sink_slacks $sinks]
  set hold [endpoint_hold $pin]
  $inst swapMaster $other
  if {[endpoint_hold $pin] <= $hold || ![slacks_hold $before [sink_slacks $sinks]]} {
    $inst swapMaster $master
    return -1
  }
  utl::info FLW 159 "[$inst getName]: [$master getName] to [$other getName], [llength $sinks] sinks below"
  return 1
}

set late_ends [dict create]
foreach scene {SS FF} {
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
    set pin [get_property $path_end endpoint]
    dict set late_ends [get_full_name $pin] $pin
  }
}
dict set swapped clock 0
dict for {name pin} $late_ends {
  if {[get_property $pin is_port]} {
    continue
  }
  set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set clock [$register findITerm CLK]
  if {$clock eq "NULL"} {
    continue
  }
  set start [endpoint_hold $pin]
  set moved [expr {max([clock_swap $register $slower_flavour $pin], 0)}]
  set net [$clock getNet]
  while {[endpoint_hold $pin] < $::env(ECO_HOLD_MARGIN)} {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || [string match trunk_* [[$output getInst] getName]]} {
      break
    }
    set driver [$output getInst]
    set step [clock_swap $driver $faster_flavour $pin]
    if {$step < 0} {
      break
    }
    incr moved $step
    set input [$driver findITerm [expr {[regexp {^ICG} [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::info FLW 158 [format "%s: %d capture clock cells swapped, hold %.1f to %.1f ps" \
                       $name $moved $start [endpoint_hold $pin]]
  dict incr swapped clock $moved
}

# ----------------------------------------------------------------------------
# Slew by threshold swap
# ----------------------------------------------------------------------------

# A faster flavour of a net's driver sharpens the net's edge with no new
# route. The drivers of the pins over the slew limit are swapped one step
# where hold keeps ECO_HOLD_KEEP. A driver that is already SLVT, or a pin
# whose net is too long for any flavour, needs a new cell instead.
proc slew_drivers {report} {
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set text [read $file]
  close $file
  set drivers {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers $driver
    }
  }
  list [sta::max_slew_violation_count] [lsort -unique $drivers]
}

dict set swapped slew 0
for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
  lassign [slew_drivers $reports/slew_pass$pass.txt] count drivers
  set moves [swap_candidates $drivers setup]
  utl::info FLW 155 "slew pass $pass: $count pins over the limit, [dict size $moves] drivers to swap"
  if {![dict size $moves]} {
    break
  }
  dict for {name move} $moves {
    lassign $move inst other
    $inst swapMaster $other
  }
  dict incr swapped slew [dict size $moves]
}

if {[llength [$block getInsts]] != $instances} {
  utl::error FLW 152 "the ECO changed the cell count"
}
utl::info FLW 153 "[dict get $swapped setup] cells swapped faster for setup, [dict get $swapped hold] slower for hold,\
  [dict get $swapped clock] on capture clocks for hold, [dict get $swapped slew] faster for slew"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set wns [report_corner_timing $reports/after $corners]
set hold_after [expr {min([worst_slack -min -scene SS], [worst_slack -min -scene FF])}]
set slvt [report_cells $reports/cells.txt]

# A faster cell can take hold slack from the paths that it shares.
if {$hold_after < $hold_before && $hold_after < 0} {
  utl::warn FLW 154 [format "worst hold went from %.1f to %.1f ps, see %s" \
                       $hold_before $hold_after $reports/after]
}

set route_markers [llength [read_router_markers $marker_file]]
set markers [expr {$route_markers - $cleared}]
write_report $reports/summary.txt [format "%-22s %8d\n%-22s %8d\n%-22s %8d\n%-22s %8d\n%-22s %8d\n%-22s %8d\n%-22s %8d\n%-22s %8d\n%-22s %8d\n" \
                                     "tile clock swaps" $tile_swaps \
                                     "swapped for setup" [dict get $swapped setup] \
                                     "swapped for hold" [dict get $swapped hold] \
                                     "capture clock swaps" [dict get $swapped clock] \
                                     "swapped for slew" [dict get $swapped slew] \
                                     "slew pins over after" [sta::max_slew_violation_count] \
                                     "route markers" $route_markers \
                                     "cleared by supply trim" $cleared "markers after" $markers]
if {$markers} {
  utl::warn FLW 132 "$markers router DRC markers remain after the ECO, see $marker_file and $reports/supply_trim.txt"
}

write_db $::env(OUT)/eco.odb
