# ============================================================================
# scan_damage.tcl -- bad input for the scan checks
# ============================================================================
#
# Writes a copy of DAMAGE_DB to DAMAGE_OUT in which one scan input of chain 1
# takes the output of the flop eleven places earlier, so that the chain is ten
# flops short and those ten flops are in no chain. The shift simulation must
# fail on chain 1 alone, and the floorplan check on its chain rules.

read_db $::env(DAMAGE_DB)
set block [ord::get_db_block]

# The instance that drives a net, behind any buffers
proc source_of {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Walk chain 1 back from its scan output
set flop [source_of [[$block findBTerm "scan_out\[1\]"] getNet]]
for {set step 0} {$step < 100} {incr step} {
  set flop [source_of [[$flop findITerm SI] getNet]]
}
set skipped $flop
for {set step 0} {$step < 11} {incr step} {
  set skipped [source_of [[$skipped findITerm SI] getNet]]
}
if {![string match SDF* [[$flop getMaster] getName]] || ![string match SDF* [[$skipped getMaster] getName]]} {
  utl::error FLW 90 "chain 1 has no scan flop 111 places from its end"
}

set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$skipped findITerm QN] getNet]
utl::info FLW 91 "[$flop getName]/SI now takes [$skipped getName]/QN, ten flops of chain 1 are skipped"

write_db $::env(DAMAGE_OUT)
