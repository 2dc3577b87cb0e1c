# ============================================================================
# views.tcl -- abstract LEF and Liberty of one corner for the level above
# ============================================================================

set checkpoint $::env(VIEW_DB)
set corners    $::env(VIEW_CORNER)
source $::env(SCRIPTS)/load.tcl
source $::env(SCRIPTS)/checks.tcl

# Read without input drivers, see the constraints
set ::timing_views 1
read_constraints $::env(SDC_VIEWS)

set spef [file rootname $checkpoint].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Before the clock tree the clocks stay ideal, and the model's arcs count from
# the clock pin. write_timing_model would add any source latency to the arcs.
if {$::env(VIEW_SOURCE) ni {floorplan place}} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set views $::env(VIEW_DIR)
file mkdir $views
write_timing_model -library_name $::env(DESIGN)_$corners -cell_name $::env(DESIGN) \
  $views/$::env(DESIGN)_$corners.lib
if {$corners eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
