# ============================================================================
# check.tcl -- the flow's fatal checks on one checkpoint
# ============================================================================

set checkpoint $::env(CHECK_DB)
source $::env(SCRIPTS)/load.tcl
source $::env(SCRIPTS)/checks.tcl
set reports $::env(OUT)/reports/check
file mkdir $reports

read_constraints $::env(CHECK_SDC)
if {[llength [[ord::get_db_block] getRows]]} {
  estimate_parasitics -placement
}

check_ports_placed
check_macros $reports/macros.txt
check_supplies $reports/supplies.txt
check_constraints $reports/check_setup.txt
utl::info FLW 50 "checks passed on $checkpoint with [file tail $::env(CHECK_SDC)]"
