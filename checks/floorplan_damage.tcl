# ============================================================================
# floorplan_damage.tcl -- bad input for the floorplan check
# ============================================================================
#
# Writes a copy of DAMAGE_DB to DAMAGE_OUT with one bus pin moved to the
# inner edge and one cell moved into the sensor corner. The floorplan check
# must fail on the copy with pins/sides, pins/bus_order and sensor/no_cells.

read_db $::env(DAMAGE_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]

# Bus valid pin to the inner edge
set bpin [lindex [[$block findBTerm bus_valid] getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x    [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + 24}] [expr {[$die yMin] + 192}]

# One standard cell into the corner
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed]} {
    $inst setLocation [expr {[$die xMin] + 2000}] [expr {[$die yMax] - 4000}]
    break
  }
}

write_db $::env(DAMAGE_OUT)
