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
# Seed freed
# ----------------------------------------------------------------------------

# The floorplan fixed the block-root gate under the clock pin for placement.
# From here on it may be sized and moved like any other cell.
set seed [$block findInst $::env(ROOT_GATE)]
if {[$seed getPlacementStatus] eq "FIRM"} {
  $seed setPlacementStatus PLACED
}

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
  lappend banks $inst
  [$inst findITerm $::env(BANK_CLOCK_PIN)] disconnect
}
utl::info FLW 120 "[llength $banks] bank clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Enable sources of the block-root gate off the tree
# ----------------------------------------------------------------------------

# The block-root gate sits at the root of the tree, so its enable is launched
# at the full insertion delay and captured about 560 ps earlier (run R12).
# With EARLY_CONE_LEAD above zero, the registers of the enable's cone that
# run on the free exchange clock leave the tree here and join it after the
# balance, that much ahead of the rest, by the same hookup as the banks.
# Registers below a clock gate stay where they are, since their clock is
# gated.
proc cone_registers {iterm} {
  set seen    [dict create]
  set found   {}
  set pending [list $iterm]
  while {[llength $pending]} {
    set pin     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net     [$pin getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        lappend found $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  lsort -unique $found
}

set early_pins {}
if {$::env(EARLY_CONE_LEAD) > 0} {
  set port_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
  set root_gate [$block findInst $::env(ROOT_GATE)]
  foreach inst [cone_registers [$root_gate findITerm ENA]] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne $port_net} {
      continue
    }
    $clock_pin disconnect
    lappend early_pins $clock_pin
  }
  utl::info FLW 135 "[llength $early_pins] enable sources of the block-root gate taken off the tree"
}

# ----------------------------------------------------------------------------
# Trunk below the block-root gate
# ----------------------------------------------------------------------------

# The gate's enable is launched at the full insertion delay and captured at
# the gate, so the tree below the gate must be shallow. The builder's own
# tree there was 465 to 700 ps deep (run R10). Below the gate, a trunk
# buffer feeds one buffer in each column of the spine, and each of those a
# tap in the upper and one in the lower channel. Every sink of the gate
# moves to its nearest tap, and the builder builds the trees below the taps.
set gate     [$block findInst $::env(ROOT_GATE)]
set pin_box  [[lindex [[$block findBTerm $::env(CLOCK_PORT)] getBPins] 0] getBBox]
set entry_x  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set spine    [[lindex [$block getRows] 0] getBBox]
set spine    [list [$spine xMin] [$spine yMin] [$spine xMax] [$spine yMax]]
foreach row [$block getRows] {
  set box   [$row getBBox]
  set spine [list [expr {min([lindex $spine 0], [$box xMin])}] [expr {min([lindex $spine 1], [$box yMin])}] \
                  [expr {max([lindex $spine 2], [$box xMax])}] [expr {max([lindex $spine 3], [$box yMax])}]]
}
lassign $spine spine_x0 spine_y0 spine_x1 spine_y1
set row_height [expr {[[[lindex [$block getRows] 0] getBBox] yMax] - [[[lindex [$block getRows] 0] getBBox] yMin]}]

proc place_buffer {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc drive {buffer in_net out_net} {
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $out_net
}

# The gate and the trunk buffer go to the top of the spine under the clock pin.
set gate_y [expr {$spine_y1 - 2 * $row_height}]
$gate setLocation [expr {$entry_x - [[$gate getMaster] getWidth] / 2}] $gate_y
$gate setPlacementStatus PLACED

set gate_net  [[$gate findITerm GCLK] getNet]
set sinks     [lmap iterm [$gate_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set trunk_net [clock_net trunk_net]
drive [place_buffer $::env(TRUNK_BUFFER) trunk_root $entry_x [expr {$gate_y - $row_height}]] $gate_net $trunk_net

set columns $::env(TRUNK_COLUMNS)
set middle  [expr {($spine_y0 + $spine_y1) / 2}]
set channel [expr {($spine_y1 - $spine_y0) / 8}]
set taps    {}

# A column buffer whose eighth's centre falls on a bank goes to the middle of
# the nearest row at the spine's middle instead. Legalized to the row's end
# beside bank 4, column 4's buffer and the tree buffers around it drew the
# block's worst drop on VSS (run R16), since the grid's nearest M5 straps
# stop at the bank's halo.
proc row_middle {x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set distance [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [expr {$distance > 0 ? $centre : $x}]]
    }
  }
  expr {$best eq "" ? $x : [lindex $best 1]}
}

for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$spine_x0 + ($spine_x1 - $spine_x0) * (2 * $column + 1) / (2.0 * $columns)}]
  set x [row_middle $x $middle]
  set column_net [clock_net trunk_column_net_$column]
  drive [place_buffer $::env(TRUNK_BUFFER) trunk_column_$column $x $middle] $trunk_net $column_net
  foreach {side y} [list upper [expr {$spine_y1 - $channel}] lower [expr {$spine_y0 + $channel}]] {
    set tap_net [clock_net trunk_tap_net_${column}_$side]
    drive [place_buffer $::env(TAP_BUFFER) trunk_tap_${column}_$side $x $y] $column_net $tap_net
    lappend taps [list $tap_net $x $y]
  }
}

foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  set nearest ""
  foreach tap $taps {
    lassign $tap tap_net tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $tap_net
      set nearest_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $nearest
}
detailed_placement
utl::info FLW 131 "[llength $sinks] sinks of the block-root gate on [llength $taps] taps"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The builder builds every clock net but the trunk's. With a list of nets it
# leaves the branches unbalanced, which is done below.
proc clock_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]] || [string match trunk_* [$inst getName]]} {
      set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[clock_nets [$output getNet]]
      }
    }
  }
  return $found
}

set tree_nets {}
foreach port $::env(CLOCK_PORTS) {
  foreach net [clock_nets [[$block findBTerm $port] getNet]] {
    if {$net ne $gate_net && ![string match trunk_net* [$net getName]] && ![string match trunk_column_net* [$net getName]]} {
      lappend tree_nets [$net getName]
    }
  }
}

# The net names go as one string, since a Tcl list would brace the names
# that hold escaped brackets.
clock_tree_synthesis \
  -clk_nets  [join $tree_nets " "] \
  -buf_list  $::env(CTS_BUFFERS) \
  -root_buf  $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets
detailed_placement

# The builder's own delay buffers come out, since the branches are
# balanced below.
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [lmap pin [$out_net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  incr removed
}
utl::info FLW 132 "$removed delay buffers of the builder removed"

# ----------------------------------------------------------------------------
# Long leaf nets split
# ----------------------------------------------------------------------------

# The builder clusters sparse registers, such as the free exchange clock's
# registers in the tile links and read ports, into leaf nets that run across
# the die: in run R12 one leaf buffer drove 16 registers of link 4 and read
# port 0, and 125 clock pins had edges of up to 283 ps at TT, against the
# specification's 60 ps. A leaf net whose farthest register or clock gate
# lies more than CLOCK_LEAF_SPAN from its driver gets a buffer at the middle
# of each group of its registers within CLOCK_LEAF_RADIUS of one another, the
# farthest group first. Every register of such a net then sits one buffer
# lower, and the balance below makes up the difference between branches.
proc pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock pins of the registers and clock gates on a net, as {iterm x y}
proc leaf_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && [regexp {^(SDF|DFF|ICG)} [$master getName]] &&
        [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found [list $iterm {*}[pin_xy $iterm]]
    }
  }
  return $found
}

# Groups of loads: the load farthest from the driver and every load within
# the radius of it, until none is left
proc leaf_groups {loads x0 y0 radius} {
  set groups {}
  while {[llength $loads]} {
    set far  -1
    set seed ""
    foreach load $loads {
      lassign $load - x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$distance > $far} {
        set far  $distance
        set seed $load
      }
    }
    lassign $seed - sx sy
    set group {}
    set rest  {}
    foreach load $loads {
      lassign $load - x y
      if {abs($x - $sx) + abs($y - $sy) <= $radius} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    lappend groups $group
    set loads $rest
  }
  return $groups
}

set leaf_count 0
proc split_leaf {net} {
  global leaf_count dbu
  set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
  set loads  [leaf_loads $net]
  if {$driver eq "" || ![llength $loads]} {
    return 0
  }
  lassign [pin_xy $driver] x0 y0
  set far 0
  foreach load $loads {
    lassign $load - x y
    set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
  }
  if {$far <= $::env(CLOCK_LEAF_SPAN) * $dbu} {
    return 0
  }
  set groups [leaf_groups $loads $x0 $y0 [expr {$::env(CLOCK_LEAF_RADIUS) * $dbu}]]
  foreach group $groups {
    set sx 0
    set sy 0
    foreach load $group {
      lassign $load - x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set leaf_net [clock_net clock_leaf_net_$leaf_count]
    set buffer   [place_buffer $::env(CLOCK_LEAF_BUFFER) clock_leaf_$leaf_count \
                    [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    drive $buffer $net $leaf_net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    incr leaf_count
  }
  return 1
}

set split 0
foreach net [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}] {
  incr split [split_leaf $net]
}
detailed_placement
utl::info FLW 137 "$split clock nets over $::env(CLOCK_LEAF_SPAN) um split with $leaf_count leaf buffers"

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $reports/cts.txt

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Latest rising arrival at a pin, in ps, at one corner of this stage, the
# slow one unless named. The timer finds arrivals only when asked for a
# slack.
proc arrival {pin {corner SS}} {
  worst_slack -max
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ $corner " [$path tag]]} {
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
# Branch balance
# ----------------------------------------------------------------------------

# A chain of buffers in front of a load pin, placed at the pin
set pad_count 0
proc insert_before {iterm count master} {
  global pad_count
  set box [$iterm getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set net    [$iterm getNet]
    set link   [clock_net clock_pad_net_$pad_count]
    set buffer [place_buffer $master clock_pad_$pad_count $x $y]
    $iterm disconnect
    $iterm connect $link
    drive $buffer $net $link
    incr pad_count
  }
}

# The branch of a flop starts at the first clock gate, register tree root
# or tap above it. Returns the branch's entry pin and the clock port.
proc branch_of {inst} {
  set entry ""
  set net   [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}}] 0]
    if {$driver eq ""} {
      return [list $entry [[lindex [$net getBTerms] 0] getName]]
    }
    set name [$driver getName]
    if {$entry eq ""} {
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set entry [$driver findITerm CLK]
      } elseif {[string match clkbuf_regs_* $name] || [string match trunk_tap_* $name]} {
        set entry [$driver findITerm A]
      }
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
}

# The leaf of a flop starts at the clock gate or buffer that drives it
proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}}] 0]
  if {[string match ICG* [[$driver getMaster] getName]]} {
    return [$driver findITerm CLK]
  }
  $driver findITerm A
}

# Mean arrival of each branch, or each leaf, of the clock port's flops
proc branch_means {port {level branch}} {
  set times [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    lassign [branch_of $inst] entry root
    if {$entry eq "" || $root ne $port} {
      continue
    }
    if {$level eq "leaf"} {
      set entry [leaf_of $inst]
    }
    set time [arrival [get_pins [$inst getName]/CLK]]
    if {$time ne ""} {
      dict lappend times $entry $time
    }
  }
  dict map {entry values} $times {mean $values}
}

# The tile's registers lead its clock pin by the mean of the earliest and
# latest clock paths in its slow view.
proc tile_insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 126 "$lib has no $type"
    }
    lappend values $value
  }
  mean $values
}

set tile_lib   [lindex [lmap lib $::env(LIBS_SS) {expr {[string match */$::env(TILE_CELL)_SS.lib $lib] ? $lib : [continue]}}] 0]
set tile_lead  [expr {[tile_insertion $tile_lib] + $::env(TILE_CLOCK_MARGIN)}]
set tile_pins  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $::env(TILE_CELL) ? [$inst findITerm $::env(CLOCK_PORT)] : [continue]}}]

# ----------------------------------------------------------------------------
# Slow gate trees built again
# ----------------------------------------------------------------------------

# Padding only adds delay, so the latest branch sets the target of all. A
# gated branch whose own tree is slow stands alone at the top: in run R13
# the lower select word gate of bank 7 had its registers in two places
# 100 um apart, the builder's tree below it was four levels deep with
# 258 ps from the gate to the registers, and its mean of 1018 ps led the
# next branch by 122 ps. That raised the target from about 810 ps (run R11)
# and the hold buffers from 2,963 to 7,251. No tree net near the gate came
# early enough to feed it from higher up. While the latest branch is a clock
# gate's and leads the next by more than LATE_BRANCH_GAP, the tree below the
# gate is built again: a root buffer at the gate, a buffer at the middle of
# each group of its registers within LATE_GROUP_RADIUS of one another, and
# below it a leaf buffer at each group within LATE_LEAF_RADIUS.

# Clock pins below a net through buffers, and the buffers on the way
proc subtree {net} {
  set sinks   {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[output_of $inst] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  list $sinks $buffers
}

# Drives each group of loads from a buffer at its middle, below a net
set rebuilt_count 0
proc drive_groups {net groups master} {
  global rebuilt_count
  set nets {}
  foreach group $groups {
    set sx 0
    set sy 0
    foreach load $group {
      lassign $load - x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x [expr {$sx / [llength $group]}]
    set y [expr {$sy / [llength $group]}]
    set group_net [clock_net rebuilt_net_$rebuilt_count]
    drive [place_buffer $master rebuilt_$rebuilt_count $x $y] $net $group_net
    foreach load $group {
      if {[lindex $load 0] ne ""} {
        [lindex $load 0] connect $group_net
      }
    }
    lappend nets [list $group_net $x $y $group]
    incr rebuilt_count
  }
  return $nets
}

set rebuilt {}
while {[llength $rebuilt] < 4} {
  set order [lsort -real -decreasing -stride 2 -index 1 [branch_means $::env(CLOCK_PORT)]]
  lassign $order entry latest - next
  set inst [$entry getInst]
  if {$latest - $next <= $::env(LATE_BRANCH_GAP) || ![string match ICG* [[$inst getMaster] getName]] ||
      [$inst getName] in $rebuilt} {
    break
  }
  set gclk [[output_of $inst] getNet]
  lassign [subtree $gclk] sinks buffers
  foreach buffer $buffers {
    set out [[output_of $buffer] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
  }
  set loads {}
  foreach iterm $sinks {
    $iterm disconnect
    lappend loads [list $iterm {*}[pin_xy $iterm]]
  }
  lassign [pin_xy [output_of $inst]] x0 y0
  set root   [lindex [drive_groups $gclk [list [list [list "" $x0 $y0]]] $::env(CTS_ROOT_BUFFER)] 0 0]
  set groups [drive_groups $root [leaf_groups $loads $x0 $y0 [expr {$::env(LATE_GROUP_RADIUS) * $dbu}]] \
                $::env(CTS_ROOT_BUFFER)]
  foreach group $groups {
    lassign $group group_net x y members
    foreach load $members {
      [lindex $load 0] disconnect
    }
    drive_groups $group_net [leaf_groups $members $x $y [expr {$::env(LATE_LEAF_RADIUS) * $dbu}]] \
      $::env(CLOCK_LEAF_BUFFER)
  }
  detailed_placement
  estimate_parasitics -placement
  set after [dict get [branch_means $::env(CLOCK_PORT)] $entry]
  utl::info FLW 139 [format "tree below %s built again: %d registers, %d buffers removed, %d groups, mean %.1f ps to %.1f ps (next branch %.1f ps)" \
                       [$inst getName] [llength $sinks] [llength $buffers] [llength $groups] $latest $after $next]
  lappend rebuilt [$inst getName]
}

# A tile clock pin's delay buffers go at even steps along the line from the
# chain's driver to the pin. Stacked at the pin, they left one long wire from
# a leaf buffer to the first of them, which routing drew across six layers:
# tile 1's first buffer took 149 ps where tile 2's, beside the leaf buffer,
# took 56, and the tile pins spread over 118.8 ps after routing against 23
# ps estimated after the tree (run R17).
proc spread_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}}] 0]
    if {$driver eq "" || ![string match clock_pad_* [$driver getName]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq "" || ![llength $chain]} {
    return
  }
  lassign [pin_xy [output_of $driver]] x0 y0
  set box [$iterm getBBox]
  set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
  set step 1
  foreach buffer $chain {
    set fraction [expr {double($step) / [llength $chain]}]
    $buffer setLocation [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]
    $buffer setPlacementStatus PLACED
    incr step
  }
}

# ----------------------------------------------------------------------------
# Free leaves, balanced at both corners
# ----------------------------------------------------------------------------

# The free leaves are those of the register tree that no clock gate or trunk
# tap lies above: the read ports' capture registers, the links' copy
# registers, the reset and phase registers. Their tree is shallow, so each
# takes about 20 delay buffers to reach the target, where every other
# branch goes through the trunk's long wires, whose delay changes little
# from corner to corner. Padded at SS alone, they came 28 ps ahead of the
# clock's mean at SS, 45 at TT and 59 at FF after routing (run R27), against
# the specification's 50 ps on port registers. Two causes: a chain of
# BUFx4 LVT gives 58% of its SS delay at FF where the trunk's path gives
# over 60%, which left them 32 ps early at FF already in this stage's
# estimate; and the trunk's nets took about 26 ps more after routing than
# estimated here, at every corner, while the free leaves' own nets took
# less. So the free leaves get SLVT delay buffers, whose chain in place gives
# 64% of its SS delay at FF (R27's chain of clock_leaf_20 swapped in
# place: 22.3 and 14.2 ps a buffer at SS and FF, against 26.2 and 15.2),
# and from the second pass on each one takes the number of them that brings
# it nearest, at SS and FF alike, to the mean of all registers plus
# CLOCK_FREE_ROUTE_PS, an allowance for the trunk's extra delay after
# routing, which differs from run to run (see the level's settings).

# Leaf entry of each free leaf, with the arrivals of its registers at each
# corner, and the mean arrival of all the clock port's registers
proc free_arrivals {port corners} {
  set leaves [dict create]
  set all    [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    lassign [branch_of $inst] entry root
    if {$entry eq "" || $root ne $port} {
      continue
    }
    set pin   [get_pins [$inst getName]/CLK]
    set times [lmap corner $corners {arrival $pin $corner}]
    if {"" in $times} {
      continue
    }
    foreach corner $corners time $times {
      dict lappend all $corner $time
    }
    if {[on_free_tree $inst]} {
      dict lappend leaves [leaf_of $inst] $times
    }
  }
  list $leaves [dict map {corner values} $all {mean $values}]
}

# Whether no clock gate and no trunk buffer lies between a flop and the
# clock port. The builder's register trees below the trunk taps have roots
# named like the free tree's (clkbuf_regs_0_trunk_tap_net_*), so the names
# of the branch entries can't tell them apart.
proc on_free_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}}] 0]
    if {$driver eq ""} {
      return 1
    }
    if {[string match ICG* [[$driver getMaster] getName]] || [string match trunk_* [$driver getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Delay of the free delay buffers in place, at each corner
proc free_pad_delays {master corners} {
  set delays [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_pad_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach corner $corners {
      set in  [arrival [get_pins [$inst getName]/A] $corner]
      set out [arrival [get_pins [$inst getName]/Y] $corner]
      if {$in ne "" && $out ne ""} {
        dict lappend delays $corner [expr {$out - $in}]
      }
    }
  }
  if {![dict size $delays]} {
    utl::error FLW 141 "no free delay buffer of $master to measure"
  }
  lmap corner $corners {mean [dict get $delays $corner]}
}

# Delay buffers to add (or, below zero, to take out) that bring errors of
# one leaf at each corner nearest zero at the worst corner, fewest first
proc pad_steps {errors delays} {
  set best      0
  set best_cost ""
  foreach steps {0 1 -1 2 -2 3 -3 4 5 6 7 8 9 10} {
    set cost [tcl::mathfunc::max {*}[lmap error $errors delay $delays {expr {abs($error + $steps * $delay)}}]]
    if {$best_cost eq "" || $cost < $best_cost - 0.5} {
      set best      $steps
      set best_cost $cost
    }
  }
  return $best
}

# Takes out delay buffers of the chain in front of a load pin, last first
proc remove_before {iterm count} {
  for {set i 0} {$i < $count} {incr i} {
    set link [$iterm getNet]
    set pad  [lindex [lmap pin [$link getITerms] {expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}}] 0]
    if {$pad eq "" || ![string match clock_pad_* [$pad getName]] || [llength [$link getITerms]] != 2} {
      return $i
    }
    set net [[$pad findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $link
    $iterm connect $net
  }
  return $count
}

# ----------------------------------------------------------------------------
# Balance passes
# ----------------------------------------------------------------------------

# The target is the latest branch at the first pass. The leaves of every
# branch are then padded to it one by one: a branch padded as a whole kept
# the spread of its leaves, and the leaf buffers that split long leaf nets
# put their registers one buffer later than the rest of their branch. In
# run R17 the always-on registers spread over 149 ps, and the port skew
# missed by 37 ps at an always-on register. Each delay buffer gives somewhat
# more than CLOCK_DELAY_PS once placed, so later passes make up what is left.
# The free leaves are padded so at the first pass too, with their own delay
# buffer, and at both corners from the second.
set target 0
set free_corners {SS FF}
set free_report  ""
foreach pass {1 2 3} {
  set pins  [dict create]
  foreach pin $tile_pins {
    dict set pins $pin [arrival [get_pins [[$pin getInst] getName]/$::env(CLOCK_PORT)]]
  }
  if {$pass == 1} {
    set target [tcl::mathfunc::max {*}[dict values [branch_means $::env(CLOCK_PORT)]] \
                  {*}[lmap time [dict values $pins] {expr {$time + $tile_lead}}]]
  }
  set means [branch_means $::env(CLOCK_PORT) leaf]
  lassign [free_arrivals $::env(CLOCK_PORT) $free_corners] free all_means
  set added   0
  set removed 0
  dict for {entry time} $means {
    if {[dict exists $free $entry]} {
      continue
    }
    set count [expr {int(round(($target - $time) / $::env(CLOCK_DELAY_PS)))}]
    if {$count > 0} {
      insert_before $entry $count $::env(CLOCK_DELAY_BUFFER)
      incr added $count
    }
  }
  if {$pass > 1} {
    set pad_delays [free_pad_delays $::env(CLOCK_FREE_DELAY_BUFFER) $free_corners]
  }
  set free_report [format "pass %d: mean of all registers %s ps at %s, free delay buffer %s\n" $pass \
                     [join [lmap corner $free_corners {format %.1f [dict get $all_means $corner]}] /] \
                     [join $free_corners /] \
                     [expr {$pass > 1 ? [join [lmap delay $pad_delays {format %.1f $delay}] /] : "-"}]]
  append free_report [format "%-44s %9s %s\n" "free leaf" registers "error before (ps at each corner), buffers"]
  dict for {entry times} $free {
    set errors [lmap corner $free_corners {
      expr {[mean [lmap time $times {lindex $time [lsearch $free_corners $corner]}]] -
            [dict get $all_means $corner] - $::env(CLOCK_FREE_ROUTE_PS)}
    }]
    if {$pass == 1} {
      set count [expr {int(round(($target - [mean [lmap time $times {lindex $time 0}]]) / $::env(CLOCK_FREE_DELAY_PS)))}]
    } else {
      set count [pad_steps $errors $pad_delays]
    }
    if {$count > 0} {
      insert_before $entry $count $::env(CLOCK_FREE_DELAY_BUFFER)
      incr added $count
    } elseif {$count < 0} {
      incr removed [remove_before $entry [expr {-$count}]]
    }
    append free_report [format "%-44s %9d %s, %+d\n" [string map {\\ {}} [[$entry getInst] getName]] \
                          [llength $times] [join [lmap error $errors {format %+.1f $error}] /] $count]
  }
  dict for {pin time} $pins {
    set count [expr {int(round(($target - $tile_lead - $time) / $::env(CLOCK_DELAY_PS)))}]
    if {$count > 0} {
      insert_before $pin $count $::env(CLOCK_DELAY_BUFFER)
      incr added $count
    }
    spread_chain $pin
  }
  detailed_placement
  estimate_parasitics -placement
  write_report $reports/free_leaves_pass$pass.txt $free_report
  utl::info FLW 133 [format "balance pass %d: %d leaves to %.1f ps (%d free), tiles %.1f ps ahead, %d delay buffers added, %d taken out" \
                       $pass [dict size $means] $target [dict size $free] $tile_lead $added $removed]
}

# Where the free leaves stand after the last pass
lassign [free_arrivals $::env(CLOCK_PORT) $free_corners] free all_means
set text [format "mean of all registers %s ps at %s, aim %s ps later\n" \
            [join [lmap corner $free_corners {format %.1f [dict get $all_means $corner]}] /] \
            [join $free_corners /] $::env(CLOCK_FREE_ROUTE_PS)]
append text [format "%-44s %9s %s\n" "free leaf" registers "error (ps at each corner)"]
dict for {entry times} $free {
  set errors [lmap corner $free_corners {
    expr {[mean [lmap time $times {lindex $time [lsearch $free_corners $corner]}]] -
          [dict get $all_means $corner] - $::env(CLOCK_FREE_ROUTE_PS)}
  }]
  append text [format "%-44s %9d %s\n" [string map {\\ {}} [[$entry getInst] getName]] [llength $times] \
                 [join [lmap error $errors {format %+.1f $error}] /]]
}
write_report $reports/free_leaves.txt $text
set balance_target $target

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
# Enable sources of the block-root gate back on the tree
# ----------------------------------------------------------------------------

# Each one gets a buffer at its clock pin, fed from the latest net of the
# free exchange clock's tree within BANK_CLOCK_RADIUS whose driver, plus the
# buffer and the wire, still comes before the balance target less the lead,
# and delay buffers make up the rest. Where no net is that near, the nearest
# is taken, since a long wire from a far net costs more than the estimate.
if {[llength $early_pins]} {
  set early_target [expr {$balance_target - $::env(EARLY_CONE_LEAD)}]
  set early_choices {}
  foreach net [tree_nets [[$block findBTerm $::env(CLOCK_PORT)] getNet]] {
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        set time [arrival [get_pins [$driver getName]/[[$iterm getMTerm] getName]]]
        if {$time ne ""} {
          lappend early_choices [list $net $time [$driver getBBox]]
        }
      }
    }
  }
  set early_hooked {}
  set index 0
  foreach pin $early_pins {
    set box [[$pin getInst] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best    ""
    set nearest ""
    foreach choice $early_choices {
      lassign $choice net time driver_box
      set distance [expr {(abs([$driver_box xMin] - $pin_x) + abs([$driver_box yMin] - $pin_y)) / double($dbu)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $net $time]
      }
      if {$distance > $::env(BANK_CLOCK_RADIUS)} {
        continue
      }
      set estimate [expr {$time + $::env(BANK_BUFFER_PS) + $distance * $::env(CLOCK_WIRE_PS_PER_UM)}]
      set early    [expr {$estimate <= $early_target}]
      if {$best eq "" || ($early && ![lindex $best 3]) || ($early && $estimate > [lindex $best 0]) ||
          (!$early && ![lindex $best 3] && $estimate < [lindex $best 0])} {
        set best [list $estimate $net $time $early]
      }
    }
    if {$nearest eq ""} {
      utl::error FLW 136 "no tree net for the clock pin of [[$pin getInst] getName]"
    }
    if {$best eq ""} {
      set best [list 0 [lindex $nearest 1] [lindex $nearest 2] 0]
    }
    lassign $best estimate net driver_time
    set buffer [odb::dbInst_create $block $buffer_master early_clock_buffer_$index]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set early_net [odb::dbNet_create $block early_clock_$index]
    $early_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $early_net
    $pin connect $early_net
    lappend early_hooked [list $pin $buffer $driver_time [$net getName]]
    incr index
  }
  estimate_parasitics -placement
  set text [format "%-44s %9s %9s %9s %6s  %s\n" register target tree pin delays "tree net"]
  foreach entry $early_hooked {
    lassign $entry pin buffer driver_time net
    set name  [[$pin getInst] getName]
    set time  [arrival [get_pins $name/CLK]]
    set steps [expr {max(0, int(round(($early_target - $time) / $::env(CLOCK_DELAY_PS))))}]
    lassign [$buffer getLocation] x y
    insert_chain [$buffer findITerm Y] $steps $chain_master $x $y
    append text [format "%-44s %9.1f %9.1f %9.1f %6d  %s\n" [string map {\\ {}} $name] \
                   $early_target $driver_time $time $steps $net]
  }
  detailed_placement
  global_connect
  estimate_parasitics -placement
  write_report $reports/early_clocks.txt $text
}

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
      dict lappend branches [list [$root getName] [expr {[$inst getName] eq $::env(ROOT_GATE)}]] $iterm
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
# The block-root gate's enable has the least time of all, since the gate
# sits at the root of the tree, so its cone gets a branch of its own, placed
# beside it rather than at the middle of every gate's enable.
dict for {key pins} $branches {
  set root_name [lindex $key 0]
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

# Long nets get their repeaters here, where a repeater costs no reroute.
# Hold repair keeps the setup margin, since the bus inputs' hold cells
# would otherwise eat the setup slack of the tiles' valid pins.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement.rpt

foreach {port value} $held {
  set_case_analysis $value $port
}

# ----------------------------------------------------------------------------
# Hold in scan shift
# ----------------------------------------------------------------------------

# In functional mode the scan inputs are false paths and the resets have no
# hold check, so the repair above never sees the scan inputs' paths to the
# first flop of each chain nor the reset synchronizers' removal in shift
# mode, which missed by 136 and 113 ps at sign-off in run R12. The
# functional exceptions on the scan ports, the resets and the crossings are
# lifted, the shift constraints read over the functional ones, and hold
# repaired again; left in, the resets' 1 ns bound made their setup look 4 ns
# short in shift mode, and repair then left their removal alone. The
# functional constraints are read back after.
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
unset_path_exceptions -from [get_ports exch_rst_n]
unset_path_exceptions -from [get_ports fab_rst_n]
unset_path_exceptions -from [get_clocks fab_clk] -to [get_clocks exch_clk]
unset_path_exceptions -from [get_clocks exch_clk] -to [get_clocks fab_clk]
read_constraints $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_timing $reports/shift_before_repair $corners

# The functional inputs keep the functional repair alone, since their shift
# budgets are the functional ones. With the scan enable held at 1 this
# session's timer passes no clock through the clock gates, so the shift
# budgets count from an ungated register that leads the mean of sign-off's
# timer by up to 180 ps at FF, and the repair would pad inputs whose shift
# hold sign-off finds met, at the cost of their setup (in trials of run R17,
# two hold cells on each tile's valid input, -134 ps of setup, and one on
# rd1_req_valid, -123 ps).
set functional_ports {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(scan_in\[\d+\]|scan_en|test_mode|exch_rst_n|fab_rst_n)$} [get_full_name $port]]} {
    lappend functional_ports $port
  }
}
set_false_path -hold -from $functional_ports
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
unset_path_exceptions -hold -from $functional_ports
detailed_placement
estimate_parasitics -placement
report_corner_timing $reports/shift $corners
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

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

# The clock slew limit holds at the typical corner, which this stage does
# not load, so a session of its own reports it on the database just written.
exec env CLOCK_SLEW_DB=$::env(OUT)/cts.odb CLOCK_SLEW_REPORT=$reports/clock_slew_TT.txt \
  openroad -no_init -no_splash -threads $::env(NUM_THREADS) -exit $::env(SCRIPTS)/clock_slew.tcl \
  >$::env(OUT)/logs/cts_clock_slew.log 2>@1
puts [exec tail -n 1 $::env(OUT)/logs/cts_clock_slew.log]
