#!/usr/bin/env tclsh
# ============================================================================
# reset_structure_damage.tcl -- bad input for the reset structure check
# ============================================================================

# Writes a copy of the top netlist DAMAGE_NETLIST to DAMAGE_OUT in which the
# block root gate's enable is moved onto the output of the first exchange
# synchronizer flop. The structure check must fail on the first stage's
# loads and on the gates that the internal reset no longer forces.

set file [open $::env(DAMAGE_NETLIST)]
set text [read $file]
close $file

# The start and end of one instance, found by its cell and its name
proc instance {text cell pattern} {
  set found [regexp -all -inline -indices -line "^\\s*$cell\\w*\\s+\\\\$pattern\\S*\\s*\\(" $text]
  if {[llength $found] != 1} {
    puts "FAIL  damage  $::env(DAMAGE_NETLIST) does not hold the instance $pattern exactly once"
    exit 1
  }
  set start [lindex $found 0 0]
  return [list $start [string first ";" $text $start]]
}

lassign [instance $text DFFASRHQN {u_exch_reset_sync\.release_q\[0\]}] start end
if {![regexp {\.QN\(\s*([^()]*?)\s*\)} [string range $text $start $end] -> first_stage]} {
  puts "FAIL  damage  the first exchange synchronizer flop drives nothing"
  exit 1
}

lassign [instance $text ICG {u_root_gate\.u_cell}] start end
set gate [string range $text $start $end]
if {[regsub {\.ENA\(\s*[^()]*?\s*\)} $gate ".ENA($first_stage )" damaged] != 1} {
  puts "FAIL  damage  the root gate has no ENA connection"
  exit 1
}

set file [open $::env(DAMAGE_OUT) w]
puts -nonewline $file [string replace $text $start $end $damaged]
close $file
puts "damage: u_root_gate.u_cell/ENA now takes $first_stage, the first exchange synchronizer output, in $::env(DAMAGE_OUT)"
