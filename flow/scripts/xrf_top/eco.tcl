# ============================================================================
# eco.tcl -- block top timing repair on the routed database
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

# The route stage's extraction is read into each corner, and the constraints
# after it, so that the port references are chosen on the routed tree.
foreach corner $corners {
  read_spef -corner $corner $::env(OUT)/route.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
report_corner_timing $reports/before [list SS FF]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Repair in both modes
# ----------------------------------------------------------------------------

# Every cell placed so far is locked, so that the legalizer moves the new
# buffers alone. Setup is repaired first: in run R15 the global route's hold
# passes put two HB4 cells on xs_sync, whose paths into the phase unit then
# missed setup by 108.5 ps while their hold slack was 63 ps or more without
# them. The hold passes that follow leave setup alone in functional mode.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
unset_path_exceptions -from [get_ports exch_rst_n]
unset_path_exceptions -from [get_ports fab_rst_n]
unset_path_exceptions -from [get_clocks fab_clk] -to [get_clocks exch_clk]
unset_path_exceptions -from [get_clocks exch_clk] -to [get_clocks fab_clk]
read_constraints $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
report_corner_timing $reports/shift_before $corners
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]

detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Routes of the changed nets
# ----------------------------------------------------------------------------

# The wires of every net on a new or resized cell are taken off, so that the
# router connects their pins afresh.
set changed {}
set added   0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  if {[dict exists $before $name]} {
    incr resized
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 141 "$added buffers added and $resized cells resized, [dict size $changed] nets to route again"

global_route -end_incremental -congestion_report_file $reports/congestion.rpt
global_connect

# With nothing changed the routed database goes on as it is, and the route
# stage's markers stand.
set marker_file $::env(OUT)/reports/route/drc.rpt
if {[dict size $changed]} {
  detailed_route \
    -output_drc $reports/drc.rpt \
    -droute_end_iter $::env(ECO_END_ITERATION) \
    -verbose 1
  set marker_file $reports/drc.rpt
}

set markers 0
if {[file exists $marker_file]} {
  set file [open $marker_file]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
write_report $reports/summary.txt [format "%-22s %8d\n%-22s %8d\n%-22s %8d\n%-22s %8d\n" \
                                     "buffers added" $added "cells resized" $resized \
                                     "nets routed again" [dict size $changed] "markers after" $markers]
if {$markers} {
  utl::warn FLW 132 "$markers router DRC markers remain after the ECO, see $marker_file"
}

write_db $::env(OUT)/eco.odb
