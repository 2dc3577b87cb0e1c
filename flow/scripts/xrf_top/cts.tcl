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
# built instead, at a point ahead of their write registers.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_CELL)} {
    continue
  }
  set iterm [$inst findITerm $::env(BANK_CLOCK_PIN)]
  lappend banks [list $inst [$iterm getNet]]
  $iterm disconnect
}
utl::info FLW 120 "[llength $banks] bank clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tile clock pins carry the tile's insertion delay in its view, so the
# builder drives them early by that much. Its delay buffers, which balance
# the gated branches against the ungated ones, overshoot at full derate, see
# the level settings.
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

# ----------------------------------------------------------------------------
# Bank clocks
# ----------------------------------------------------------------------------

# Each bank clock pin gets a buffer of its own, fed from the tree net under
# the block-root gate whose driver, plus the buffer and the wire to the pin,
# comes closest to the target: the mean arrival at the bank's write
# registers less the bank lead. Only drivers near the pin count, and each
# tree net feeds one bank at most.
set tree_nets {}
set drivers   {}
set pending   [list [[[$block findInst $::env(ROOT_GATE)] findITerm GCLK] getNet]]
while {[llength $pending]} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver  [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend tree_nets $net
    lappend drivers   "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
utl::info FLW 122 "[llength $tree_nets] nets under the block-root gate"

# Arrivals at the drivers are taken once, since a buffer input adds little.
set driver_times {}
foreach driver $drivers {
  lappend driver_times [arrival [get_pins $driver]]
}

set buffer_master [[ord::get_db] findMaster $::env(BANK_CLOCK_BUFFER)]
set placed_banks  {}
set used_nets     {}
set index         0
foreach entry $banks {
  lassign $entry inst old_net
  set name      [$inst getName]
  set bank_path [regsub {\.u_bank\.u_ram$} $name {}]
  set registers [mean_arrival [list "$bank_path.u_write.*"]]
  set target    [expr {$registers - $::env(BANK_CLOCK_LEAD)}]
  set pin_box   [[$inst findITerm $::env(BANK_CLOCK_PIN)] getBBox]
  set pin_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set best ""
  foreach net $tree_nets driver $drivers time $driver_times {
    if {$time eq "" || [$net getName] in $used_nets} {
      continue
    }
    lassign [[$block findInst [file dirname $driver]] getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $::env(BANK_CLOCK_RADIUS)} {
      continue
    }
    set estimate [expr {$time + $::env(BANK_BUFFER_PS) + $distance * $::env(CLOCK_WIRE_PS_PER_UM)}]
    set error    [expr {abs($estimate - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net $time]
    }
  }
  if {$best eq ""} {
    utl::error FLW 121 "no tree net within $::env(BANK_CLOCK_RADIUS) um of the clock pin of $name"
  }
  lassign $best error net driver_time
  lappend used_nets [$net getName]

  # A buffer at the pin keeps the bank's load off the tree net.
  set buffer [odb::dbInst_create $block $buffer_master bank_clock_buffer_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set bank_net [odb::dbNet_create $block bank_clock_$index]
  $bank_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $bank_net
  [$inst findITerm $::env(BANK_CLOCK_PIN)] connect $bank_net
  lappend placed_banks [list $name $registers $target $driver_time [$net getName]]
  incr index
}
detailed_placement
global_connect

estimate_parasitics -placement
set text [format "%-14s %9s %9s %9s %9s  %s\n" bank registers target tree pin "tree net"]
foreach entry $placed_banks {
  lassign $entry name registers target driver_time net
  set time [arrival [get_pins $name/$::env(BANK_CLOCK_PIN)]]
  append text [format "%-14s %9.1f %9.1f %9.1f %9.1f  %s\n" \
                 [string map {\\ {}} [regsub {\.u_bank\.u_ram$} $name {}]] $registers $target $driver_time $time $net]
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
