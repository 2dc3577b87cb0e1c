#!/usr/bin/env tclsh
# ============================================================================
# flat_timing_damage.tcl -- damaged parasitics for the flat timing check
# ============================================================================

proc fail {text} {
  puts "FAIL  damage  $text"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc open_spef {path} {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
  open $path
}

set top_spef  [need DAMAGE_TOP_SPEF]
set tile_spef [need DAMAGE_TILE_SPEF]
set out       [need DAMAGE_OUT]
set scale     [expr {[info exists ::env(DAMAGE_SCALE)] ? $::env(DAMAGE_SCALE) : 1000}]
set port      [expr {[info exists ::env(DAMAGE_PORT)] ? $::env(DAMAGE_PORT) : "clk_en"}]
set tile      [expr {[info exists ::env(DAMAGE_TILE)] ? $::env(DAMAGE_TILE) : "xrf_tile"}]
file mkdir $out

# ----------------------------------------------------------------------------
# Top: every net into a tile's root gate enable pin made slow
# ----------------------------------------------------------------------------

# The nets are those that connect to the enable port of a tile instance, as
# the connection lines of the SPEF name them. The capacitance of each is
# multiplied, so that the enable path misses setup.
set input  [open_spef $top_spef]
set output [open $out/xrf_top_enable.spef w]
set block  {}
set damaged {}
while {[gets $input text] >= 0} {
  if {[string match "\*D_NET *" $text]} {
    set block [list $text]
    continue
  }
  if {![llength $block]} {
    puts $output $text
    continue
  }
  lappend block $text
  if {$text ne "*END"} continue

  set slow 0
  foreach entry $block {
    if {[regexp "^\\*I \\S+:$port I .*\\*D $tile\\s*\$" $entry]} {
      set slow 1
    }
  }
  if {$slow} {
    lappend damaged [lindex [lindex $block 0] 1]
    set section ""
    set block [lmap entry $block {
      if {[regexp {^\*(CONN|CAP|RES|INDUC)} $entry -> section]} {
        set entry
      } elseif {[regexp {^(\*D_NET \S+ )(\S+)$} $entry -> head total]} {
        set entry $head[expr {$total * $scale}]
      } elseif {$section eq "CAP" && [regexp {^(.*\s)(\S+)$} $entry -> head value]} {
        set entry $head[expr {$value * $scale}]
      } else {
        set entry
      }
    }]
  }
  puts $output [join $block \n]
  set block {}
}
close $input
close $output
if {![llength $damaged]} {
  fail "no net of $top_spef connects to pin $port of a $tile instance"
}
puts "damaged    [llength $damaged] nets of the top into $port, capacitance times $scale: $damaged"

# ----------------------------------------------------------------------------
# Tile: every tenth net left out
# ----------------------------------------------------------------------------

set input  [open_spef $tile_spef]
set output [open $out/xrf_tile_sparse.spef w]
set count  0
set keep   1
while {[gets $input text] >= 0} {
  if {[string match "\*D_NET *" $text]} {
    set keep [expr {[incr count] % 10 != 0}]
  }
  if {$keep} {
    puts $output $text
  }
  if {$text eq "*END"} {
    set keep 1
  }
}
close $input
close $output
if {$count < 10} {
  fail "$tile_spef holds $count nets"
}
puts "damaged    [expr {$count / 10}] of the tile's $count nets left out"
