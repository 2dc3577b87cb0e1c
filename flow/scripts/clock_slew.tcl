# ============================================================================
# clock_slew.tcl -- clock pin slew at the typical corner
# ============================================================================

set checkpoint $::env(CLOCK_SLEW_DB)
set corners    TT
source $::env(SCRIPTS)/load.tcl
source $::env(SCRIPTS)/checks.tcl

read_constraints $::env(SDC_FUNC)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_propagated_clock [all_clocks]
if {[file exists [file rootname $checkpoint].spef]} {
  read_spef [file rootname $checkpoint].spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Register and macro clock pins
# ----------------------------------------------------------------------------

set limit $::env(CLOCK_SLEW_LIMIT)
set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
if {![llength $slews]} {
  utl::error FLW 150 "no register clock pin found"
}
set slews [lsort -real -decreasing -index 0 $slews]
set over  [llength [lsearch -all -inline -regexp [lmap entry $slews {
  expr {[lindex $entry 0] > $limit ? "over" : "within"}
}] over]]

set text [format "clock pins %d, over %s ps at TT %d, worst %.1f ps at %s\n\n" \
  [llength $slews] $limit $over {*}[lindex $slews 0]]
foreach entry [lrange $slews 0 29] {
  append text [format "%8.1f  %s\n" {*}$entry]
}
set file [open $::env(CLOCK_SLEW_REPORT) w]
puts -nonewline $file $text
close $file

if {$over} {
  utl::warn FLW 151 [format "%d clock pins over %s ps at TT, worst %.1f ps at %s" \
    $over $limit {*}[lindex $slews 0]]
} else {
  utl::info FLW 152 [format "clock slew at TT at most %.1f ps" [lindex $slews 0 0]]
}
