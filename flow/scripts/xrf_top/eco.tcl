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

# Combinational cells driving the given pins and their threshold one step
# faster (setup) or slower (hold), where the other check keeps its margin.
# Registers stay, since their clock-to-output time sets the hold of the scan
# chains too.
set faster_flavour {R L L SL}
set slower_flavour {SL L L R}

proc swap_candidates {pins check} {
  set db [ord::get_db]
  set steps [expr {$check eq "setup" ? $::faster_flavour : $::slower_flavour}]
  set found [dict create]
  foreach pin $pins {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$inst isDoNotTouch] || [regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} $name]} {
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
    if {$check eq "setup" && [get_property $pin slack_min] < $::env(ECO_HOLD_KEEP)} {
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
# Port register clocks
# ----------------------------------------------------------------------------

# The tree stage pads each leaf to one target against estimated wires, and
# routing then spreads the leaves again: in run R18 the port registers lay
# up to 67.6 ps ahead of the mean of all registers at SS and 81.6 ps at FF,
# against the specification's port skew of 50 ps. Each early leaf sits
# behind a chain of delay buffers of one flavour, so the chain buffers of a
# leaf that drives an early port register are swapped to the slower
# threshold a few at a time, and arrivals are timed again after each pass.
# The swaps leave every route in place.
proc clock_arrival {pin scene} {
  set times {}
  foreach side {min max} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $scene " [$path tag]]} {
        set found [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
    if {$found eq ""} {
      return ""
    }
    lappend times $found
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# Registers of the clock that a port reaches or that reach a port. Scan and
# test inputs carry no functional timing.
proc port_registers {clock} {
  set found [dict create]
  set ports [get_ports -quiet -filter "direction == input" *]
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(scan_in\[\d+\]|scan_en|test_mode)$} $name] || [llength [get_clocks -quiet $name]]} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach port [get_ports -quiet -filter "direction == output" *] {
    if {[string match scan_out* [get_full_name $port]]} {
      continue
    }
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {![get_property $pin is_port]} {
        dict set found [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  set registers {}
  foreach name [dict keys $found] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/CLK]
    if {[llength $pin] && [lsearch -exact [get_full_name [get_property $pin clocks]] $clock] >= 0} {
      lappend registers $pin
    }
  }
  return $registers
}

# Mean clock arrival over every flop of the clock, as sign-off takes it. The
# timer brings arrivals up to date only when asked for a slack.
proc register_means {clock scenes} {
  worst_slack -max
  set sums [dict create]
  foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    foreach scene $scenes {
      set time [clock_arrival $pin $scene]
      if {$time ne ""} {
        dict lappend sums $scene $time
      }
    }
  }
  dict map {scene times} $sums {expr {[tcl::mathop::+ {*}$times] / double([llength $times])}}
}

# The chain of delay buffers above a flop's leaf driver, nearest the leaf first
proc delay_chain {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [[$inst findITerm CLK] getNet]
  set chain {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clock_pad_* [$driver getName]]} {
      if {[llength $chain] || $driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
        return $chain
      }
    } else {
      lappend chain $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Flops below a chain, through buffers and clock gates
proc leaf_flops {chain} {
  set flops {}
  set nets [list [[[lindex $chain 0] findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        if {[$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
          lappend flops [get_pins [$inst getName]/CLK]
        }
        continue
      }
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend nets [$term getNet]
        }
      }
    }
  }
  return $flops
}

set port_clock  $::env(CLOCK_PORT)
set port_scenes {SS FF}
set port_skew   $::env(ECO_PORT_SKEW)
set slower_master [[ord::get_db] findMaster [string map {_L _R} $::env(CLOCK_DELAY_BUFFER)]]
set port_pins   [port_registers $port_clock]

# Leaves of the early port registers, each with its chain and flops
set leaves [dict create]
foreach pin $port_pins {
  set chain [delay_chain $pin]
  if {[llength $chain]} {
    dict set leaves [[lindex $chain 0] getName] [list $chain [leaf_flops $chain]]
  }
}

# Worst hold slack at the data and scan inputs of a leaf's flops
proc leaf_hold {flops} {
  set worst 1e9
  foreach pin $flops {
    foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      if {[get_property $input is_clock]} {
        continue
      }
      set slack [get_property $input slack_min]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# A swap is made only where the leaf's latest flop stays within the skew
# after the largest change that one swap has given so far at each corner. A
# later leaf takes hold slack from the paths into it, so a swap that leaves
# a path into the leaf under ECO_HOLD_MARGIN is undone and the leaf left as
# it is.
set step [dict create SS $::env(ECO_CLOCK_STEP_PS) FF [expr {$::env(ECO_CLOCK_STEP_PS) / 2.0}]]
set clock_swaps 0
set clock_undone 0
set last [dict create]
set frozen [dict create]
for {set pass 1} {$pass <= $::env(ECO_CLOCK_PASSES)} {incr pass} {
  set means [register_means $port_clock $port_scenes]
  set worst 0.0
  set moves {}
  dict for {key entry} $leaves {
    lassign $entry chain flops
    set need -1e9
    set room 1e9
    foreach scene $port_scenes {
      set times [lmap pin $flops {clock_arrival $pin $scene}]
      set times [lsearch -all -inline -not -exact $times ""]
      if {![llength $times]} {
        continue
      }
      set mean   [dict get $means $scene]
      set latest [tcl::mathfunc::max {*}$times]
      set early  [expr {$mean - [tcl::mathfunc::min {*}$times]}]
      set late   [expr {$latest - $mean}]
      if {[dict exists $last $key $scene]} {
        set change [expr {$latest - [dict get $last $key $scene]}]
        dict set step $scene [expr {max([dict get $step $scene], $change)}]
      }
      dict set last $key $scene $latest
      set need [expr {max($need, $early - $port_skew)}]
      set room [expr {min($room, $port_skew - $late - [dict get $step $scene])}]
    }
    foreach pin $flops {
      if {[lsearch -exact $port_pins $pin] < 0} {
        continue
      }
      foreach scene $port_scenes {
        set time [clock_arrival $pin $scene]
        if {$time ne ""} {
          set worst [expr {max($worst, abs($time - [dict get $means $scene]))}]
        }
      }
    }
    set free [lmap buffer $chain {expr {[[$buffer getMaster] getName] eq $::env(CLOCK_DELAY_BUFFER) ? $buffer : [continue]}}]
    if {$need > 0 && $room >= 0 && [llength $free] && ![dict exists $frozen $key]} {
      lappend moves $key [lindex $free 0]
    }
  }
  utl::info FLW 156 [format "clock pass %d: %d port registers on %d padded leaves, worst %.1f ps from the mean,\
    steps %.1f and %.1f ps, %d leaves to delay" $pass [llength $port_pins] [dict size $leaves] $worst \
    [dict get $step SS] [dict get $step FF] [expr {[llength $moves] / 2}]]
  if {![llength $moves]} {
    break
  }
  set faster_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  foreach {key buffer} $moves {
    $buffer swapMaster $slower_master
    incr clock_swaps
  }
  foreach {key buffer} $moves {
    if {[leaf_hold [lindex [dict get $leaves $key] 1]] < $::env(ECO_HOLD_MARGIN)} {
      $buffer swapMaster $faster_master
      dict set frozen $key 1
      incr clock_swaps -1
      incr clock_undone
    }
  }
}
utl::info FLW 157 "$clock_swaps clock delay buffers swapped slower, $clock_undone swaps undone for hold"
report_corner_timing $reports/after_clock $corners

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
utl::info FLW 153 "$clock_swaps clock delay buffers swapped slower, [dict get $swapped setup] cells faster for setup,\
  [dict get $swapped hold] slower for hold, [dict get $swapped slew] faster for slew"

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

set markers 0
set marker_file $::env(OUT)/reports/route/drc.rpt
if {[file exists $marker_file]} {
  set file [open $marker_file]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
write_report $reports/summary.txt [format "%-22s %8d\n%-22s %8d\n%-22s %8d\n%-22s %8d\n%-22s %8d\n" \
                                     "swapped for setup" [dict get $swapped setup] \
                                     "swapped for hold" [dict get $swapped hold] \
                                     "swapped for slew" [dict get $swapped slew] \
                                     "slew pins over after" [sta::max_slew_violation_count] "markers after" $markers]
if {$markers} {
  utl::warn FLW 132 "$markers router DRC markers remain after the ECO, see $marker_file"
}

write_db $::env(OUT)/eco.odb
