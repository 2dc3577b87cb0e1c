# ============================================================================
# load.tcl -- kit, libraries and checkpoint of an OpenROAD stage
# ============================================================================

set_thread_count $::env(NUM_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Physical views and checkpoint
# ----------------------------------------------------------------------------

set from_netlist [expr {[file extension $checkpoint] eq ".v"}]
if {$from_netlist} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
} else {
  read_db $checkpoint
}

# ----------------------------------------------------------------------------
# Timing views, one corner unless the stage names several
# ----------------------------------------------------------------------------

if {![info exists corners]} {
  set corners SS
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(LIBS_$corners) {
    read_liberty $lib
  }
}

if {$from_netlist} {
  read_verilog $checkpoint
  link_design $::env(DESIGN)
}

set_dont_use [get_lib_cells $::env(DONT_USE)]
source $::env(RC_TCL)
