# ============================================================================
# floorplan.tcl -- tile outline, sensor corner, rows and taps
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The placeable core is the core less the part of the sensor corner inside
# it. With width a * height, margin m and corner s, the height solves
# (a h - 2m)(h - 2m) - (s - m)^2 = cell area / utilization.
set aspect    $::env(DIE_ASPECT)
set margin    $::env(CORE_MARGIN)
set sensor    $::env(SENSOR_SIZE)
set placeable [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0)}]
set keep_out  [expr {($sensor - $margin) ** 2}]
set b         [expr {-2.0 * $margin * ($aspect + 1)}]
set c         [expr {4.0 * $margin ** 2 - $keep_out - $placeable}]
set height    [expr {(-$b + sqrt($b ** 2 - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Whole rows in height, whole sites in width
set rows        [expr {int(ceil(($height - 2 * $margin) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set height      [expr {$core_height + 2 * $margin}]
set sites       [expr {int(round(($aspect * $height - 2 * $margin) / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set width       [expr {$core_width + 2 * $margin}]

initialize_floorplan -site $::env(SITE) \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

utl::info FLW 30 [format "tile %.3f x %.3f um for %.1f um2 of cells at %s %% of %.1f um2 placeable" \
                    $width $height $cell_area $::env(CORE_UTILIZATION) \
                    [expr {$core_width * $core_height - $keep_out}]]

# ----------------------------------------------------------------------------
# Sensor corner
# ----------------------------------------------------------------------------

# The corner is the tile's north-west corner, on its outer edge. It takes no
# cells and no wires on M1 to M4.
set corner_x [expr {round($sensor * $dbu)}]
set corner_y [expr {round(($height - $sensor) * $dbu)}]
set top      [expr {round($height * $dbu)}]

odb::dbBlockage_create $block 0 $corner_y $corner_x $top
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] 0 $corner_y $corner_x $top
}

# Rows that reach into the corner start at its east side instead, so that the
# rails and taps follow them.
set first_site [expr {round(($margin + ceil(($sensor - $margin) / $site_width) * $site_width) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $corner_y || [$box xMin] >= $corner_x} {
    continue
  }
  set name   [$row getName]
  set orient [$row getOrient]
  set y      [$box yMin]
  set count  [expr {([$box xMax] - $first_site) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $first_site $y $orient HORIZONTAL $count [$site getWidth]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Taps alternate between rows at the given distance, and each row, the cut
# ones too, ends in a tap at both sides.
set tap TAPCELL_ASAP7_75t_$::env(VT_TAG)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap -endcap_master $tap
