# ============================================================================
# cts.tcl -- block top clock trees, bank clocks, timing repair
# ============================================================================

set checkpoint $::env(OUT)/place.odb
set corners    {SS FF}
source $::env(SCRIPTS)/load.tcl
source $::env(SCRIPTS)/checks.tcl
source $::env(SCRIPTS)/report.tcl
set reports $::env(OUT)/reports/cts
file mkdir $reports

read_constraints $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Banks off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the banks on a macro tree of their own and
# balance it to the registers. They join the register tree after it is
# built instead, at a point ahead of their write registers. The tile clock
# pins stay on the tree, which drives them early by the insertion delay in
# the tile's view.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_CELL)} {
    continue
  }
  lappend banks $inst
  [$inst findITerm $::env(BANK_CLOCK_PIN)] disconnect
}
utl::info FLW 120 "[llength $banks] bank clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The builder balances the gated branches against the ungated ones with
# delay buffers, which overshoot at full derate, see the level settings.
clock_tree_synthesis \
  -buf_list  $::env(CTS_BUFFERS) \
  -root_buf  $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -delay_buffer_derate $::env(CTS_DELAY_DERATE) \
  -dont_use_dummy_load \
  -repair_clock_nets
detailed_placement

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $reports/cts.txt

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Latest rising arrival at a pin, in ps, at the slow corner. The timer
# finds arrivals only when asked for a slack.
proc arrival {pin} {
  worst_slack -max
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ SS } [$path tag]]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double(max([llength $values], 1))}
}

# Mean arrival at the clock pins of the flops whose names match a pattern. Database
# names escape their brackets, which are dropped before the match.
proc mean_arrival {patterns} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      continue
    }
    set time [arrival [get_pins [$inst getName]/CLK]]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    utl::error FLW 123 "no flop matches $patterns"
  }
  mean $times
}

proc output_of {inst} {
  lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0
}

# A chain of buffers at (x, y) between a driver and the loads of its net.
# The chain's last buffer takes over the old net, and the driver gets a new
# one.
set chain_count 0
proc insert_chain {driver count master x y} {
  global block chain_count
  set net [$driver getNet]
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master clock_delay_$chain_count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set link [odb::dbNet_create $block clock_delay_net_$chain_count]
    $link setSigType CLOCK
    $driver disconnect
    $driver connect $link
    [$buffer findITerm A] connect $link
    [$buffer findITerm Y] connect $net
    set driver [$buffer findITerm Y]
    incr chain_count
  }
}

# A clock net and the nets of the buffers below it. Clock gates end the walk.
proc tree_nets {net} {
  set found   {}
  set pending [list $net]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [output_of $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Bank clocks
# ----------------------------------------------------------------------------

# Each bank clock pin gets a buffer of its own next to it, fed from the
# latest tree net under the block-root gate near the pin whose driver, plus
# the buffer and the wire, still comes before the target: the mean arrival
# at the bank's write registers less the bank lead. Delay buffers at the pin
# then make up the rest. Where no net near the pin is early enough, the
# earliest one is taken.
set gate [$block findInst $::env(ROOT_GATE)]
set choices {}
foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
      set time [arrival [get_pins [$driver getName]/[[$iterm getMTerm] getName]]]
      lappend choices [list $net $time [$driver getBBox]]
    }
  }
}

set buffer_master [[ord::get_db] findMaster $::env(BANK_CLOCK_BUFFER)]
set chain_master  [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set hooked {}
set used   {}
set index  0
foreach inst $banks {
  set name      [$inst getName]
  set bank_path [regsub {\.u_bank\.u_ram$} $name {}]
  set target    [expr {[mean_arrival [list "$bank_path.u_write.*"]] - $::env(BANK_CLOCK_LEAD)}]
  set pin_box   [[$inst findITerm $::env(BANK_CLOCK_PIN)] getBBox]
  set pin_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set best ""
  foreach choice $choices {
    lassign $choice net time box
    if {$time eq "" || [$net getName] in $used} {
      continue
    }
    set distance [expr {(abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)) / double($dbu)}]
    if {$distance > $::env(BANK_CLOCK_RADIUS)} {
      continue
    }
    set estimate [expr {$time + $::env(BANK_BUFFER_PS) + $distance * $::env(CLOCK_WIRE_PS_PER_UM)}]
    set early    [expr {$estimate <= $target}]
    if {$best eq "" || ($early && ![lindex $best 3]) || ($early && $estimate > [lindex $best 0]) ||
        (!$early && ![lindex $best 3] && $estimate < [lindex $best 0])} {
      set best [list $estimate $net $time $early]
    }
  }
  if {$best eq ""} {
    utl::error FLW 121 "no tree net within $::env(BANK_CLOCK_RADIUS) um of the clock pin of $name"
  }
  if {![lindex $best 3]} {
    utl::warn FLW 129 [format "no tree net near the clock pin of %s comes before %.1f ps, the earliest is taken" $name $target]
  }
  lassign $best estimate net driver_time
  lappend used [$net getName]

  # A buffer at the pin keeps the bank's load off the tree net.
  set buffer [odb::dbInst_create $block $buffer_master bank_clock_buffer_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set bank_net [odb::dbNet_create $block bank_clock_$index]
  $bank_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $bank_net
  [$inst findITerm $::env(BANK_CLOCK_PIN)] connect $bank_net
  lappend hooked [list $inst $::env(BANK_CLOCK_PIN) $target $driver_time [$net getName] $buffer]
  incr index
}

# Delay buffers at each pin make up what the chosen net leaves.
estimate_parasitics -placement
set padded {}
foreach entry $hooked {
  lassign $entry inst pin_name target driver_time net buffer
  set time  [arrival [get_pins [$inst getName]/$pin_name]]
  set steps [expr {max(0, int(round(($target - $time) / $::env(CLOCK_DELAY_PS))))}]
  lassign [$buffer getLocation] x y
  insert_chain [$buffer findITerm Y] $steps $chain_master $x $y
  lappend padded [list {*}$entry $steps]
}
detailed_placement
global_connect

estimate_parasitics -placement
set text [format "%-14s %9s %9s %9s %6s  %s\n" bank target tree pin delays "tree net"]
foreach entry $padded {
  lassign $entry inst pin_name target driver_time net buffer steps
  set time [arrival [get_pins [$inst getName]/$pin_name]]
  append text [format "%-14s %9.1f %9.1f %9.1f %6d  %s\n" \
                 [string map {\\ {} .u_bank.u_ram {}} [$inst getName]] $target $driver_time $time $steps $net]
}
write_report $reports/bank_clocks.txt $text

# ----------------------------------------------------------------------------
# Arrival by group
# ----------------------------------------------------------------------------

# The tiles' registers sit their insertion delay after their clock pins.
set text [format "%-28s %9s\n" group "mean ps"]
foreach {label pattern} $::env(CLOCK_GROUPS) {
  append text [format "%-28s %9.1f\n" $label [mean_arrival $pattern]]
}
foreach inst [get_cells u_tile*] {
  set name [get_full_name $inst]
  append text [format "%-28s %9.1f\n" "$name clock pin" [arrival [get_pins $name/$::env(CLOCK_PORT)]]]
}
write_report $reports/arrivals.txt $text

report_timing_summary $reports/before_repair

# ----------------------------------------------------------------------------
# Clock gate enables off the buffer trees
# ----------------------------------------------------------------------------

# Every gate enable takes the exchange reset, whose buffer tree reaches
# every flop and is up to ten buffers deep, while the gates sit early in the
# clock tree. The inputs of each enable's cone that hang on a buffer tree
# move to a branch of their own, one buffer off the tree's root, which
# repair then sizes for these loads alone.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Pins reached from a net through buffers
proc tree_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      incr count [expr {$output eq "NULL" ? 0 : [tree_loads $output]}]
    } else {
      incr count
    }
  }
  return $count
}

set branches {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set cone    {}
  set pending [list [list [$inst findITerm ENA] 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] iterm depth
    set pending [lrange $pending 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set root [tree_root $net]
    if {$root ne $net && [tree_loads $root] > $::env(ENABLE_TREE_LOADS)} {
      dict lappend branches [$root getName] $iterm
      continue
    }
    set net    $root
    set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}}] 0]
    if {$driver eq "" || $depth >= $::env(ENABLE_CONE_DEPTH) || [[$driver getMaster] isSequential]} {
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend pending [list $input [expr {$depth + 1}]]
      }
    }
  }
}

set branch_master [[ord::get_db] findMaster $::env(ENABLE_BRANCH_BUFFER)]
set index 0
dict for {root_name pins} $branches {
  set root   [$block findNet $root_name]
  set xs     [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
  set ys     [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
  set buffer [odb::dbInst_create $block $branch_master enable_branch_$index]
  $buffer setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block enable_branch_net_$index]
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $branch
  foreach pin $pins {
    $pin disconnect
    $pin connect $branch
  }
  utl::info FLW 128 "[llength $pins] gate enable inputs moved from the tree of $root_name to a branch of their own"
  incr index
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Scan shift shares the hold paths of the chains, so the shift enable and
# test mode are left free while hold is repaired.
set held {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value ne "X"} {
    lappend held $port $value
    unset_case_analysis $port
  }
}

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement.rpt

foreach {port value} $held {
  set_case_analysis $value $port
}

global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_ports_placed
check_supplies $reports/supplies.txt
check_constraints $reports/check_setup.txt

report_outline $reports/outline.txt
set slvt [report_cells $reports/cells.txt]
report_clock_tree $reports/clock.txt $::env(CLOCK_PORT)
set wns [report_corner_timing $reports/timing $corners]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

if {$wns < $::env(WNS_LIMIT)} {
  utl::warn FLW 103 "WNS $wns ps after the tree is below the target of $::env(WNS_LIMIT) ps, see $reports/timing"
}
if {$slvt > $::env(SLVT_LIMIT)} {
  utl::warn FLW 41 [format "SLVT share %.1f %% is above the limit of %s %%" $slvt $::env(SLVT_LIMIT)]
}

write_db $::env(OUT)/cts.odb
