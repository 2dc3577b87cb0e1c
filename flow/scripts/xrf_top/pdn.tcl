# ============================================================================
# pdn.tcl -- block top power grid and bump sources
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# global_connect passes over instances that are kept from repair, so the
# port buffers are kept only now.
foreach inst [$block getInsts] {
  if {[string match port_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# The array covers the block at a 50 um pitch, centred on the die, with VDD
# and VSS alternating in both directions. Each landing pad is 16 um across.
set bump_pitch 50.0
set pad_size   16.0

set die [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set columns [expr {int(($die_width - $pad_size) / $bump_pitch) + 1}]
set rows    [expr {int(($die_height - $pad_size) / $bump_pitch) + 1}]
set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M1 to M6 follow the platform's own grid in the spine. M7 to M9 run over the
# whole die, M7 onto the tiles' M6 stripes and the spine's M6, and each rail
# of M8 and M9 has one 1.4 um strap every 5 um. Offsets are strap centres.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps start half a pitch further in than the platform's, because
# a pair at the die edge put its via stacks next to the left side's M4 pins,
# where 111 of the 115 router markers of run R14 lay.
lassign $::env(M5_STRAPS) strap_width strap_spacing strap_pitch strap_offset
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# The M8 and M9 mesh carries the whole block's current to the bumps. With
# one 1.6 um strap of each rail every 10 um, VSS dropped 2.139% against the
# top's 1.9% share in run R18, highest midway between two bumps in the
# logic column between banks 4 and 5, and above the spine the drop grew
# with the distance from the nearest bump. The deck allows straps of at most
# 2 um, so the mesh takes twice as many straps instead.
# Under every pad column a VDD strap lies 1.25 um left of the bump centre and
# a VSS strap 1.25 um right of it, so each 16 um pad covers three whole
# straps of each rail.
set m9_offset [expr {fmod($bump_x0 - 1.25, 5.0)}]
add_pdn_stripe -grid top -layer M8 -width 1.4 -spacing 1.1 -pitch 5.0 -offset 1.7
add_pdn_stripe -grid top -layer M9 -width 1.4 -spacing 1.1 -pitch 5.0 -offset $m9_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Default V6 and V8 arrays break the deck's cut spacing, so their pitch is set.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The tiles bring their own grid up to M6 stripes, which the M7 straps meet.
# Their halos reach the middle of the gaps between tiles and stop just short
# of the input strips, so that the strips keep their rails and the spine's
# M1 to M6 stay out of the margins around the tiles.
define_pdn_grid -name tiles -macro -cells xrf_tile -orient R0 -voltage_domains CORE \
  -halo {3.1 0.5 3.1 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.08 0.08}

# pdngen reads a halo as left, bottom, right and top in the die's frame, and
# stretches each tile pin by it along the pin's layer. The mirrored tiles
# below the spine therefore take their own grid with 0.5 um at the top: with
# 1.0 um there, their stretched M5 pins kept 52 VSS straps from the spine's
# lowest rail and M6 strap, and that rail dropped 14.7 mV in run R17.
define_pdn_grid -name lower_tiles -macro -cells xrf_tile -orient MX -voltage_domains CORE \
  -halo {3.1 0.5 3.1 0.5}
add_pdn_connect -grid lower_tiles -layers {M6 M7} -cut_pitch {0.08 0.08}

# The banks' M4 rails meet the spine's M5 straps.
define_pdn_grid -name banks -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Bus pins clear of the M5 straps
# ----------------------------------------------------------------------------

set m5_straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend m5_straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set clearance [ord::microns_to_dbu $::env(M5_PORT_CLEARANCE)]
set crowded {}
foreach bterm [$block getBTerms] {
  if {![string match xb* [$bterm getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  foreach strap $m5_straps {
    if {[$box xMin] - $clearance < [lindex $strap 1] && [$box xMax] + $clearance > [lindex $strap 0]} {
      lappend crowded [format "%s at %.3f to %.3f um, strap %.3f to %.3f um" [$bterm getName] \
                         [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
                         [ord::dbu_to_microns [lindex $strap 0]] [ord::dbu_to_microns [lindex $strap 1]]]
      break
    }
  }
}
if {[llength $crowded]} {
  utl::error FLW 209 "[llength $crowded] bus pins within $::env(M5_PORT_CLEARANCE) um of an M5 strap,\
    the first [lindex $crowded 0]"
}

# The platform gives M8 and M9 no resistance, which stops drop analysis at
# PSM-0021. They take the extraction rules' values, which the checkpoint
# keeps for later stages.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Bump sources
# ----------------------------------------------------------------------------

# Sign-off feeds each bump at the M9 straps of its rail that lie wholly under
# its pad, three points along each strap. The points go out as power sources.
proc strap_centres {net layer} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      lappend centres [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                         [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]]
    }
  }
  lsort -real -index 0 -unique $centres
}

set straps(VDD) [strap_centres VDD M9]
set straps(VSS) [strap_centres VSS M9]

set sources(VDD) {}
set sources(VSS) {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set found 0
    foreach strap $straps($net) {
      lassign $strap strap width
      if {abs($strap - $x) + $width / 2 <= $pad_size / 2} {
        foreach dy {-6 0 6} {
          lappend sources($net) [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
        }
        incr found
      }
    }
    if {!$found} {
      utl::error FLW 207 "no $net strap under the bump at $x $y"
    }
  }
}

set file [open $::env(OUT)/bumps.toml w]
puts $file "# Generated by flow/scripts/xrf_top/pdn.tcl: M9 feed points under the bump pads."
puts $file "# The committed copy in signoff/ must equal the one of the last build."
puts $file "\[power\]"
foreach net {VDD VSS} {
  puts $file "sources.$net = \[\n  [join $sources($net) ",\n  "]\n\]"
}
close $file

utl::info FLW 206 "$columns x $rows bumps at $bump_pitch um, [llength $sources(VDD)] VDD and\
  [llength $sources(VSS)] VSS feed points in $::env(OUT)/bumps.toml"
