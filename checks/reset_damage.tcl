#!/usr/bin/env tclsh
# ============================================================================
# reset_damage.tcl -- bad input for the reset simulation
# ============================================================================

# Writes a copy of the top netlist DAMAGE_NETLIST to DAMAGE_OUT in which the
# first settling flop of the exchange reset takes a constant high, so the
# internal exchange reset never asserts. The reset simulation must fail on
# the read ports' ready outputs once the pins are released.

set file [open $::env(DAMAGE_NETLIST)]
set text [read $file]
close $file

set flop  {u_exch_reset_sync.settle_q[0]}
set found [regexp -all -inline -indices -line {^\s*(?:DFF|SDF)\w*\s+\\u_exch_reset_sync\.settle_q\[0\]\S*\s*\(} $text]
if {[llength $found] != 1} {
  puts "FAIL  damage  $::env(DAMAGE_NETLIST) does not hold the flop $flop exactly once"
  exit 1
}
set start [lindex $found 0 0]
set end   [string first ";" $text $start]
set instance [string range $text $start $end]
if {[regsub {\.D\(\s*[^()]*?\s*\)} $instance {.D(1'b1)} damaged] != 1} {
  puts "FAIL  damage  $flop has no D connection"
  exit 1
}

set file [open $::env(DAMAGE_OUT) w]
puts -nonewline $file [string replace $text $start $end $damaged]
close $file
puts "damage: $flop now takes 1'b1 on D in $::env(DAMAGE_OUT)"
