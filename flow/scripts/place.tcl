# ============================================================================
# place.tcl -- global placement, repair and detailed placement
# ============================================================================

set checkpoint $::env(OUT)/floorplan.odb
source $::env(SCRIPTS)/load.tcl
source $::env(SCRIPTS)/checks.tcl
source $::env(SCRIPTS)/report.tcl
set reports $::env(OUT)/reports/place
file mkdir $reports

read_constraints $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Buffering skips nets that have a case value, so the scan enable would keep
# its thousands of loads on one port. Case analysis on inputs is lifted for
# placement and repair, and put back for the checks and reports.
set held {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value ne "X"} {
    lappend held $port $value
    unset_case_analysis $port
  }
}

# Synthesis buffers go before timing-driven placement, which sizes and
# buffers by its own estimates. Ports get their own buffers.
remove_buffers
buffer_ports

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Chains are stitched on the global placement, so that repair and
# legalization see their wires.
source $::env(SCRIPTS)/scan_stitch.tcl

estimate_parasitics -placement
report_timing_summary $reports/global

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

repair_design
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
check_macros $reports/macros.txt
check_supplies $reports/supplies.txt
check_constraints $reports/check_setup.txt

report_outline $reports/outline.txt
set slvt [report_cells $reports/cells.txt]
set wns  [report_timing_summary $reports/timing]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

if {$wns < $::env(WNS_LIMIT)} {
  utl::warn FLW 40 "placed WNS $wns ps is below the target of $::env(WNS_LIMIT) ps, see $reports/timing"
}
if {$slvt > $::env(SLVT_LIMIT)} {
  utl::warn FLW 41 [format "SLVT share %.1f %% is above the limit of %s %%" $slvt $::env(SLVT_LIMIT)]
}

write_db $::env(OUT)/place.odb
write_def $::env(OUT)/place.def
