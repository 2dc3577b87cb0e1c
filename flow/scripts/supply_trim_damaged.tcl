# ============================================================================
# supply_trim_damaged.tcl -- supply_trim.tcl on bad marker reports
# ============================================================================
#
# Reads a routed database (TRIM_DB) and runs the ECO stage's supply trim on
# one bad report (TRIM_CASE), which must stop it:
#   moved    a spacing marker made up against the M3 pad of the first VSS
#            rail-to-strap stack, where the router's check finds none
#            (FLW-0315)
#   garbled  a report whose bbox line is misspelt (FLW-0311)
# The database is not written.

read_db $::env(TRIM_DB)
source $::env(SCRIPTS)/supply_trim.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(OUT)/reports/eco/$::env(TRIM_CASE).rpt
file mkdir [file dirname $report]

# A signal net for the made-up marker's second source
set signal ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set signal [$net getName]
    break
  }
}

# The M3 pad of the first VSS stack from an M2 rail up
set vss [$block findNet VSS]
set rails {}
foreach swire [$vss getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [$sbox getWireShapeType] eq "FOLLOWPIN" && [[$sbox getTechLayer] getName] eq "M2"} {
      lappend rails [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
    }
  }
}
set pad ""
foreach swire [$vss getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] || [$sbox getWireShapeType] eq "FOLLOWPIN"} {
      continue
    }
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
      set via [$sbox getBlockVia]
    }
    if {[string match VIA23* [$via getName]] && [lindex [$sbox getViaXY] 1] in $rails} {
      set pad [lindex [via_layer_boxes $sbox M3] 0]
      break
    }
  }
  if {$pad ne ""} {
    break
  }
}
if {$signal eq "" || $pad eq ""} {
  utl::error FLW 320 "no signal net or no VSS stack on M3 for the made-up marker"
}
lassign $pad x1 y1 x2 y2
set box [format "(%.4f, %.4f) - (%.4f, %.4f)" [expr {$x2 / double($dbu)}] [expr {$y1 / double($dbu)}] \
           [expr {($x2 + 3) / double($dbu)}] [expr {$y2 / double($dbu)}]]
set handle [open $report w]
puts $handle "violation type: Metal Spacing"
puts $handle "\tsrcs: net:$signal net:VSS"
switch -- $::env(TRIM_CASE) {
  moved   { puts $handle "\tbbox = $box on Layer M3" }
  garbled { puts $handle "\tbox = $box on Layer M3" }
  default { utl::error FLW 321 "unknown case $::env(TRIM_CASE)" }
}
close $handle
trim_supply_stacks $report $::env(OUT)/reports/eco/$::env(TRIM_CASE)_trim.txt
puts "supply trim passed the $::env(TRIM_CASE) report"
