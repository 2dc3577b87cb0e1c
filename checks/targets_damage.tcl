# ============================================================================
# targets_damage.tcl -- bad input for the targets check
# ============================================================================

read_db $::env(DAMAGE_DB)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Cells to SLVT
# ----------------------------------------------------------------------------

# DAMAGE_SLVT_PCT percent of the logic cells end up SLVT, counting those that
# already are.
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    lappend logic $inst
  }
}

set wanted  [expr {int(ceil([llength $logic] * $::env(DAMAGE_SLVT_PCT) / 100.0))}]
set swapped 0
foreach inst $logic {
  if {$swapped >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)SL$} $name]} {
    incr swapped
    continue
  }
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
if {$swapped < $wanted} {
  error "only $swapped of $wanted cells could be swapped to SLVT"
}
puts "SLVT cells: $swapped of [llength $logic]"

# ----------------------------------------------------------------------------
# Wide channel
# ----------------------------------------------------------------------------

# u_tile3 moves right until its channel to u_tile2 is DAMAGE_CHANNEL_UM wide
if {[info exists ::env(DAMAGE_CHANNEL_UM)] && $::env(DAMAGE_CHANNEL_UM) ne ""} {
  set left  [[$block findInst u_tile2] getBBox]
  set right [$block findInst u_tile3]
  set shift [expr {[$left xMax] + round($::env(DAMAGE_CHANNEL_UM) * $dbu) - [[$right getBBox] xMin]}]
  set status [$right getPlacementStatus]
  $right setPlacementStatus PLACED
  $right setLocation [expr {[lindex [$right getLocation] 0] + $shift}] [lindex [$right getLocation] 1]
  $right setPlacementStatus $status
  puts "u_tile3 moved by [expr {double($shift) / $dbu}] um"
}

write_db $::env(DAMAGE_OUT)
