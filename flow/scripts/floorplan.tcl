# ============================================================================
# floorplan.tcl -- scan flops, outline, taps, pins and power grid
# ============================================================================

set checkpoint $::env(OUT)/synth.v
source $::env(SCRIPTS)/load.tcl
source $::env(SCRIPTS)/checks.tcl
source $::env(SCRIPTS)/report.tcl
set reports $::env(OUT)/reports/floorplan
file mkdir $reports

read_constraints $::env(SDC_FUNC)

# Scan flops go in first, so that the outline is sized with them
source $::env(SCRIPTS)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Level floorplan
# ----------------------------------------------------------------------------

source $::env(LEVEL_DIR)/floorplan.tcl
source $::env(TRACKS_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(LEVEL_DIR)/pins.tcl
source $::env(LEVEL_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Ties and checks
# ----------------------------------------------------------------------------

foreach {cell port} [list TIELOx1_ASAP7_75t_$::env(VT_TAG) L TIEHIx1_ASAP7_75t_$::env(VT_TAG) H] {
  set lib_cell [lindex [get_lib_cells $cell] 0]
  repair_tie_fanout [get_name [get_property $lib_cell library]]/$cell/$port
}

# repair_tie_fanout puts the tie of a load that is not placed yet at the
# core's origin, which at the top lies outside every row. Those ties are left
# to global placement instead.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}
global_connect

check_ports_placed
check_macros $reports/macros.txt
check_supplies $reports/supplies.txt
check_constraints $reports/check_setup.txt

report_outline $reports/outline.txt
report_cells $reports/cells.txt

write_db $::env(OUT)/floorplan.odb
