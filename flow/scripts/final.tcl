# ============================================================================
# final.tcl -- fill, final database, netlist and parasitics
# ============================================================================

set checkpoint $::env(OUT)/eco.odb
set corners    {SS FF}
source $::env(SCRIPTS)/load.tcl
source $::env(SCRIPTS)/checks.tcl
source $::env(SCRIPTS)/report.tcl
set reports $::env(OUT)/reports/final
file mkdir $reports

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

# Every row is filled, because the kit's deck checks the wells and implants
# across the gaps. Decap cells stay out, since after routing their metal
# can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose -report_file_name $reports/check_placement.rpt
global_connect

check_ports_placed
check_supplies $reports/supplies.txt

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches in memory.
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)/final.spef

# Each corner is annotated from the file, as the sign-off timing reads it.
foreach corner $corners {
  read_spef -corner $corner $::env(OUT)/final.spef
}

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
check_constraints $reports/check_setup.txt

report_outline $reports/outline.txt
report_cells $reports/cells.txt
report_clock_tree $reports/clock.txt $::env(CLOCK_PORT)
report_corner_timing $reports/timing $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
