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
set lib $views/$::env(DESIGN)_$corners.lib
write_timing_model -library_name $::env(DESIGN)_$corners -cell_name $::env(DESIGN) $lib

# The model's constraints are scalars taken at a sharp input edge, and its
# pins carry no slew limit, so the level above would drive a pin with any
# edge: in run R12 one buffer drove a configuration input of four tiles over
# 355 um, with a 1.25 ns edge at the far tiles that flat timing showed as
# 386 ps more delay inside the tile. The library gets the cells' own slew
# limit as its default, which every pin of the block then takes.
set file [open $lib]
set text [read $file]
close $file
set limit "  default_max_transition         : $::env(VIEW_MAX_TRANSITION);\n"
if {![regsub {(\n  time_unit\s*:[^\n]*\n)} $text "\\1$limit" text]} {
  utl::error FLW 140 "$lib has no time_unit line to put the slew limit after"
}
set file [open $lib w]
puts -nonewline $file $text
close $file
if {$corners eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
