# ============================================================================
# eco.tcl -- block top ECO: threshold swaps, repair and reroute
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

proc hold_misses {scene} {
  llength [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
             -endpoint_path_count 1 -slack_max 0]
}

set figures [dict create]
proc record_figures {label} {
  dict set ::figures $label setup_SS [worst_slack -max -scene SS]
  foreach scene {SS FF} {
    dict set ::figures $label hold_$scene [worst_slack -min -scene $scene]
    dict set ::figures $label misses_$scene [hold_misses $scene]
  }
  dict set ::figures $label slew [sta::max_slew_violation_count]
}

report_corner_timing $reports/before $corners
record_figures before

# ----------------------------------------------------------------------------
# Threshold swap
# ----------------------------------------------------------------------------

# The three threshold flavours of a cell share its outline and pins, so a
# swap leaves every route in place. The resizer's own threshold move stops
# in the global router's callback on a database that was not globally routed
# in the session, so the swaps are made here, on the worst path of each
# failing endpoint, and the repair below makes none.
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
if {[llength [$block getInsts]] != $instances} {
  utl::error FLW 152 "the threshold swaps changed the cell count"
}
utl::info FLW 153 "[dict get $swapped setup] cells swapped faster for setup, [dict get $swapped hold] slower for hold"
record_figures swapped

# ----------------------------------------------------------------------------
# Repair on the extracted timing
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Each cell's master and place, each net's pins and wire, before the repair
proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  lsort $pins
}
proc wire_signature {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? "" : "[$wire length] [$wire count]"}
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
    dict set nets_before [$net getName] [list [net_pins $net] [wire_signature $net]]
  }
}

global_route -start_incremental

# Nets created by the repair carry no extracted parasitics, and on a routed
# database the resizer falls back to wire load models for them (EST-0027)
# until the extraction below. The slew and capacitance margins are there for
# their wire.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_vt_swap -skip_crit_vt_swap

set buffer_percent [expr {100.0 * $::env(ECO_BUFFER_LIMIT) / $instances}]
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_KEEP) \
  -max_buffer_percent $buffer_percent -skip_vt_swap -skip_crit_vt_swap
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

# A cell that kept its outline and pins (a threshold swap) keeps its routes.
# Every such cell is locked for the legalizer, since a cell that it moves
# takes its nets back to the router.
set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $inst
    continue
  }
  set master [lindex [dict get $cells_before $name] 0]
  set other [$inst getMaster]
  if {$master ne $other && ([$master getWidth] != [$other getWidth] || [pin_shapes $master] ne [pin_shapes $other])} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed [expr {[dict size $cells_before] + [llength $added] - [llength [$block getInsts]]}]

if {[llength $added] || [llength $resized]} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# A net is routed again if its pins changed, or if one of its cells moved or
# changed its pin shapes.
set changed [dict create]
set moved 0
foreach inst [concat $added $resized] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [dict exists $changed $name]} {
    continue
  }
  if {![dict exists $nets_before $name] || [lindex [dict get $nets_before $name] 0] ne [net_pins $net]} {
    dict set changed $name $net
  }
}

# A cell that moved without being changed would take unlisted nets along.
foreach inst $locked {
  lassign [dict get $cells_before [$inst getName]] master location orient
  if {$location ne [$inst getLocation]} {
    utl::error FLW 170 "detailed placement moved the unchanged cell [$inst getName]"
  }
}

# A bad repair could take the whole design back to the router.
proc check_net_limit {count} {
  if {$count > $::env(ECO_NET_LIMIT)} {
    utl::error FLW 171 "$count nets to route again exceed the ECO limit of $::env(ECO_NET_LIMIT)"
  }
}
check_net_limit [dict size $changed]
utl::info FLW 172 "[llength $added] cells added, [llength $resized] resized ($moved moved),\
  $removed removed, [dict size $changed] nets to route again"

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

set markers_file $::env(OUT)/reports/route/drc.rpt
set access_nets {}
set rerouted {}
if {[dict size $changed]} {
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # The global router may leave overflow, so that it reroutes the changed
  # nets alone and none through its crowded gcells.
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt

  # Any other net that lost its wire is routed from scratch as well, and
  # counts against the limit.
  set unrouted {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $changed $name] && [dict exists $nets_before $name]
        && [lindex [dict get $nets_before $name] 1] ne "" && [$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted]} {
    utl::warn FLW 173 "[llength $unrouted] unchanged nets lost their wires in global routing:\
      [lrange $unrouted 0 9]"
    check_net_limit [expr {[dict size $changed] + [llength $unrouted]}]
  }

  # The router can stop on a pin with no access point on a net that was not
  # changed (DRT-1231). That net's wires are taken off as well, and the
  # router runs once more on the net's own guides.
  proc route_changed {reports} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -droute_end_iter $::env(ECO_END_ITERATION) -output_drc $reports/drc.rpt -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return {}
    }
    set nets [dict create]
    foreach line [regexp -all -inline -line {^.*DRT-1231.*$} "$log\n$message"] {
      foreach word [regexp -all -inline {[^\s(),]+/[^\s(),]+} $line] {
        set iterm [[ord::get_db_block] findITerm $word]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
    if {![dict size $nets]} {
      utl::error FLW 174 "detailed routing failed: $message"
    }
    return $nets
  }

  # The router's first iterations leave routed nets in place but still work
  # through every region of the die: on run R17's routed top, 30% of the
  # first iteration took 7 minutes on 6 threads with no net changed, and 8.5
  # minutes with 716.
  set access_nets [route_changed $reports]
  if {[dict size $access_nets]} {
    utl::warn FLW 175 "[dict size $access_nets] nets without pin access routed again: [dict keys $access_nets]"
    foreach net [dict values $access_nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    if {[dict size [route_changed $reports]]} {
      utl::error FLW 176 "detailed routing stopped twice on pin access"
    }
  }
  set markers_file $reports/drc.rpt

  set antennas [check_antennas -report_file $reports/antennas.txt]
  if {$antennas} {
    utl::error FLW 177 "$antennas antenna violations after the ECO route, see $reports/antennas.txt"
  }

  # Fill and supplies follow in the final stage
  global_connect
  check_placement -verbose -report_file_name $reports/check_placement.rpt

  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $nets_before $name] && [lindex [dict get $nets_before $name] 1] ne [wire_signature $net]} {
      lappend rerouted $name
    }
  }
}

set markers 0
if {[file exists $markers_file]} {
  set file [open $markers_file]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
utl::info FLW 178 "$markers router DRC markers after the ECO"

set file [open $reports/nets.txt w]
foreach {label names} [list added [lmap inst $added {$inst getName}] \
                         resized [lmap inst $resized {$inst getName}] \
                         "routed again" [lsort [dict keys $changed]] \
                         "pin access" [lsort [dict keys $access_nets]] \
                         "wires changed" [lsort $rerouted]] {
  puts $file "# $label ([llength $names])"
  foreach name $names {
    puts $file $name
  }
}
close $file

write_db $::env(OUT)/eco.odb

# ----------------------------------------------------------------------------
# Timing on the new extraction
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so it
# comes after the checkpoint is written. Without a reroute the route
# stage's extraction stands.
if {[dict size $changed]} {
  define_process_corner -ext_model_index 0 $::env(RCX_RULES)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OUT)/eco.spef
  foreach corner $corners {
    read_spef -corner $corner $::env(OUT)/eco.spef
  }
}
report_corner_timing $reports/after $corners
record_figures after
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.txt
report_cells $reports/cells.txt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set text ""
foreach {label value} [list "swapped for setup" [dict get $swapped setup] \
                         "swapped for hold" [dict get $swapped hold] \
                         "cells added" [llength $added] "cells resized" [llength $resized] \
                         "cells removed" $removed "nets routed again" [dict size $changed] \
                         "pin access nets" [dict size $access_nets] \
                         "nets with changed wires" [llength $rerouted] "markers after" $markers] {
  append text [format "%-26s %8d\n" $label $value]
}
append text [format "\n%-26s %9s %9s %9s\n" "" before swapped after]
foreach {key label format} {setup_SS "worst setup SS (ps)" %9.1f hold_SS "worst hold SS (ps)" %9.1f
                            hold_FF "worst hold FF (ps)" %9.1f misses_SS "hold misses SS" %9d
                            misses_FF "hold misses FF" %9d slew "slew pins over limit" %9d} {
  append text [format "%-26s" $label]
  foreach stage {before swapped after} {
    append text [format " $format" [dict get $figures $stage $key]]
  }
  append text "\n"
}
write_report $reports/summary.txt $text

if {$markers} {
  utl::warn FLW 132 "$markers router DRC markers remain after the ECO, see $markers_file"
}
