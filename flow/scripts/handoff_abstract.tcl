# ============================================================================
# handoff_abstract.tcl -- hand-off abstract and supply netlist of one level
# ============================================================================

set_thread_count $::env(NUM_THREADS)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set macro [$block getName]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Routing obstructions of the level and of its tiles
# ----------------------------------------------------------------------------

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# A box of the tile's own frame, placed as the instance is
proc place_box {inst x0 y0 x1 y1} {
  set box [$inst getBBox]
  set left [$box xMin]
  set right [$box xMax]
  set bottom [$box yMin]
  set top [$box yMax]
  switch [$inst getOrient] {
    R0      { return [list [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]] }
    MX      { return [list [expr {$left + $x0}] [expr {$top - $y1}] [expr {$left + $x1}] [expr {$top - $y0}]] }
    MY      { return [list [expr {$right - $x1}] [expr {$bottom + $y0}] [expr {$right - $x0}] [expr {$bottom + $y1}]] }
    R180    { return [list [expr {$right - $x1}] [expr {$top - $y1}] [expr {$right - $x0}] [expr {$top - $y0}]] }
    default { utl::error FLW 300 "[$inst getName] has orientation [$inst getOrient], which the abstract does not place" }
  }
}

set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend obstructions [[$box getTechLayer] getName] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The tiles stand in this database as their abstracts, which are obstructed
# whole, so their sensor corners are taken from the tile's own database.
if {[info exists ::env(HANDOFF_TILE_DB)] && $::env(HANDOFF_TILE_DB) ne ""} {
  set tile_db    [odb::dbDatabase_create]
  odb::read_db $tile_db $::env(HANDOFF_TILE_DB)
  set tile_block [[$tile_db getChip] getBlock]
  set tile_name  [$tile_block getName]
  if {[$tile_block getDbUnitsPerMicron] != $dbu} {
    utl::error FLW 301 "the tile's database has other units than the level's"
  }
  set tiles 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_name} {
      continue
    }
    incr tiles
    foreach obstruction [$tile_block getObstructions] {
      set box [$obstruction getBBox]
      dict lappend obstructions [[$box getTechLayer] getName] \
        [place_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$tiles == 0} {
    utl::error FLW 302 "no instance of $tile_name in $macro"
  }
  utl::info FLW 303 "routing obstructions of $tiles instances of $tile_name"
}
if {[dict size $obstructions] == 0} {
  utl::error FLW 304 "$macro has no routing obstructions to carry into its abstract"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The abstract obstructs every occupied layer over the whole block. The
# obstructions are added to it as rectangles of their own, so that the LEF
# gives their exact positions.
set lef $::env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $lef.base

set file [open $lef.base]
set text [read $file]
close $file

set lines ""
foreach layer [lsort -dictionary [dict keys $obstructions]] {
  append lines "    LAYER $layer ;\n"
  foreach box [dict get $obstructions $layer] {
    append lines "     RECT  [join [lmap value $box {microns $value}]] ;\n"
  }
}

set obs_end [string last "\n  END\nEND $macro\n" $text]
set end     [string last "\nEND $macro\n" $text]
if {$end < 0} {
  utl::error FLW 305 "$lef.base has no end of macro $macro"
}
if {$obs_end >= 0 && [string first "\n  OBS\n" $text] >= 0} {
  set text "[string range $text 0 $obs_end]$lines[string range $text [expr {$obs_end + 1}] end]"
} else {
  set text "[string range $text 0 $end]  OBS\n$lines  END\n[string range $text [expr {$end + 1}] end]"
}

set file [open $lef w]
puts -nonewline $file $text
close $file
file delete $lef.base

# ----------------------------------------------------------------------------
# Netlist with supply pins
# ----------------------------------------------------------------------------

# Taps and fill stay in, as in the flow's netlist, so that the netlist holds
# every instance of the layout.
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
