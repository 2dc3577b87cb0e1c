# ============================================================================
# handoff_sdc.tcl -- effective constraints of one mode at one corner
# ============================================================================

set checkpoint $::env(HANDOFF_DB)
set corners    $::env(HANDOFF_CORNER)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The kit's clock gates time their clock arc under a condition on the enable
# and the scan enable. With scan_en held high OpenSTA then clocks no register
# behind a gate, and the shift mode's port delays would lose their reference
# register. The session reads copies of those libraries without the
# condition, as sign-off's timing does.
set gate_condition {when : "(ENA) + (!ENA * SE)";}
set copies [file join $::env(HANDOFF_WORK) liberty [file rootname [file tail $::env(HANDOFF_OUT)]]]
set libraries {}
foreach lib $::env(LIBS_$corners) {
  if {[file extension $lib] eq ".gz"} {
    lappend libraries $lib
    continue
  }
  set file [open $lib]
  set text [read $file]
  close $file
  set removed [string map [list $gate_condition ""] $text]
  if {$removed eq $text} {
    lappend libraries $lib
    continue
  }
  file mkdir $copies
  set copy [file join $copies [file tail $lib]]
  set file [open $copy w]
  puts -nonewline $file $removed
  close $file
  lappend libraries $copy
}
set ::env(LIBS_$corners) $libraries

source $::env(SCRIPTS)/load.tcl
source $::env(SCRIPTS)/checks.tcl

read_spef [file rootname $checkpoint].spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Read as sign-off reads it: after the clock tree, with the clocks
# propagated. The port delays then refer to the register nearest the mean
# clock arrival at this corner, which differs between corners.
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc $::env(HANDOFF_OUT)
