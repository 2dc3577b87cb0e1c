# ============================================================================
# report.tcl -- stage reports of cells, outline and timing
# ============================================================================

proc write_report {path text} {
  file mkdir [file dirname $path]
  set file [open $path w]
  puts $file $text
  close $file
  puts $text
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Counts by kind and by threshold voltage. Taps and fill are physical only and
# stay out of the Vt shares.
proc report_cells {path} {
  set block [ord::get_db_block]
  set counts [dict create all 0 physical 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 macros 0]
  set vts    [dict create L 0 R 0 SL 0]
  set area   0.0
  set dbu    [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      dict incr counts physical
      continue
    }
    dict incr counts all
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^SDF} $name]} {
      dict incr counts scan_flops
      dict incr counts flops
    } elseif {[regexp {^DFF} $name]} {
      dict incr counts flops
    } elseif {[regexp {^ICG} $name]} {
      dict incr counts clock_gates
    } elseif {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      dict incr vts $vt
    }
  }

  set all  [dict get $counts all]
  set text [format "%-22s %8d\n%-22s %8.1f um2\n" "cells (no taps)" $all "cell area" $area]
  foreach key {flops scan_flops clock_gates buffers macros physical} {
    append text [format "%-22s %8d\n" $key [dict get $counts $key]]
  }
  foreach {vt label} {L LVT R RVT SL SLVT} {
    append text [format "%-22s %8d  %5.1f %%\n" "$label cells" [dict get $vts $vt] \
                   [expr {100.0 * [dict get $vts $vt] / max($all, 1)}]]
  }
  write_report $path $text
  return [expr {100.0 * [dict get $vts SL] / max($all, 1)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Utilization counts cells and taps over the rows, so a blockage without rows
# does not count as free area.
proc report_outline {path} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set rows  0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set text ""
  foreach {label box} [list die $die core $core] {
    append text [format "%-22s %8.3f x %8.3f um  (%.3f %.3f %.3f %.3f)\n" $label \
                   [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}] \
                   [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  append text [format "%-22s %8.1f um2\n" "row area" $rows]
  append text [format "%-22s %8.1f um2\n" "cell and tap area" $cells]
  append text [format "%-22s %8.1f %%\n" "utilization" [expr {100.0 * $cells / $rows}]]
  write_report $path $text
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# One line per path: start, end, slack, logic levels and the split of the
# data delay between cells and wires.
proc summarize_path {path_end} {
  set points [get_property $path_end points]
  set levels 0
  set cell   0.0
  set wire   0.0
  set last_pin ""
  set last_arrival 0.0
  foreach point $points {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$last_pin ne ""} {
      set delay [expr {$arrival - $last_arrival}]
      if {![$pin is_top_level_port] && ![$last_pin is_top_level_port]
          && [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $last_pin]]} {
        set cell [expr {$cell + $delay}]
        incr levels
      } else {
        set wire [expr {$wire + $delay}]
      }
    }
    set last_pin $pin
    set last_arrival $arrival
  }
  # The launching register's clock-to-output is a cell arc but no logic level.
  if {$levels > 0 && ![[get_property [lindex $points 0] pin] is_top_level_port]} {
    incr levels -1
  }
  return [format "%8.1f  %3d  %7.1f  %7.1f  %s -> %s" [get_property $path_end slack] $levels $cell $wire \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

proc report_timing_summary {folder {count 3}} {
  file mkdir $folder
  report_checks -path_delay max -group_path_count $count -fields {slew cap fanout input_pin} \
    -digits 1 > $folder/setup_paths.txt
  report_checks -path_delay min -group_path_count 1 -digits 1 > $folder/hold_paths.txt

  set wns  [worst_slack -max]
  set text [format "%-22s %8.1f ps\n%-22s %8.1f ps\n" "setup WNS" [expr {min($wns, 0)}] \
              "setup TNS" [total_negative_slack -max]]
  append text [format "%-22s %8.1f ps\n\n" "worst setup slack" $wns]
  append text "   slack  lvl     cell     wire  path\n"
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    append text "[summarize_path $path_end]\n"
  }
  write_report $folder/summary.txt $text
  return $wns
}

# ----------------------------------------------------------------------------
# Timing at several corners
# ----------------------------------------------------------------------------

# Setup at the first (slow) corner, hold at every corner. Returns the setup WNS.
proc report_corner_timing {folder corners {count 3}} {
  file mkdir $folder
  set slow [lindex $corners 0]
  report_checks -path_delay max -scenes $slow -group_path_count $count \
    -fields {slew cap fanout input_pin} -digits 1 > $folder/setup_paths.txt

  set wns  [worst_slack -max -scene $slow]
  set text [format "%-22s %8.1f ps\n%-22s %8.1f ps\n" "setup WNS $slow" [expr {min($wns, 0)}] \
              "setup TNS $slow" [total_negative_slack -max -scene $slow]]
  foreach corner $corners {
    report_checks -path_delay min -scenes $corner -group_path_count $count -digits 1 \
      > $folder/hold_paths_$corner.txt
    set hold [worst_slack -min -scene $corner]
    append text [format "%-22s %8.1f ps\n%-22s %8.1f ps\n" "hold WNS $corner" [expr {min($hold, 0)}] \
                   "hold TNS $corner" [total_negative_slack -min -scene $corner]]
    append text [format "%-22s %8.1f ps\n" "worst hold slack $corner" $hold]
  }
  append text [format "%-22s %8.1f ps\n\n" "worst setup slack" $wns]
  append text "   slack  lvl     cell     wire  path\n"
  foreach path_end [find_timing_paths -path_delay max -scenes $slow -group_path_count $count -sort_by_slack] {
    append text "[summarize_path $path_end]\n"
  }
  write_report $folder/summary.txt $text
  return $wns
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Insertion delay is the mean arrival at the registers, which the port
# budgets count from and which the level above drives the clock pin early by.
proc report_clock_tree {path clock} {
  set text ""
  foreach corner [get_scenes *] {
    append text [format "%-22s %8.1f ps\n" "insertion delay $corner" [mean_clock_arrival $clock $corner]]
  }
  write_report $path $text
  sta::redirect_file_append_begin $path
  foreach corner [get_scenes *] {
    puts "\nCorner $corner"
    report_clock_latency -clocks $clock -scenes $corner -digits 1
  }
  sta::redirect_file_end
}
