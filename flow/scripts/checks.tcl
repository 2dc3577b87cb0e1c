# ============================================================================
# checks.tcl -- checks that stop the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# OpenSTA only warns when a name in the SDC matches nothing, and the rest of
# the command then acts on fewer objects than written. Every message that the
# file raises is taken as a failure.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 20 "$sdc: $message"
  }
  set faults [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $log]
  if {[llength $faults]} {
    utl::error FLW 21 "$sdc raised [llength $faults] messages, the first: [lindex $faults 0]"
  }
}

# check_setup prints nothing on a clean design, so any line that it prints
# (unconstrained endpoints, unclocked registers, loops) is a failure.
# OpenSTA also lists an endpoint under a false path as unconstrained. The
# level names such endpoints in FALSE_PATH_ENDPOINTS, and only those lines
# are dropped.
proc check_constraints {report} {
  utl::teeStringBegin
  check_setup -verbose
  set log [string trim [utl::teeStringEnd]]
  set file [open $report w]
  puts $file $log
  close $file
  set patterns [expr {[info exists ::env(FALSE_PATH_ENDPOINTS)] ? $::env(FALSE_PATH_ENDPOINTS) : ""}]
  if {[llength $patterns]} {
    set kept {}
    foreach line [split $log \n] {
      set name [string trim $line]
      set excepted 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set excepted 1
        }
      }
      if {$excepted} {
        continue
      } elseif {![regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} {
        lappend kept $line
      }
    }
    set log [string trim [join $kept \n]]
  }
  if {$log ne ""} {
    utl::error FLW 22 "check_setup found faults, see $report: [lindex [split $log \n] 0]"
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

proc check_supplies {report} {
  set block  [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }

  set file [open $report w]
  foreach fault $faults {
    puts $file "unconnected supply pin $fault"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    utl::teeStringBegin
    set failed [catch {check_power_grid -net [$net getName]} message]
    set log [string trim [utl::teeStringEnd]]
    puts $file "[$net getName]: [expr {$failed ? $message : "connected"}]"
    if {$failed} {
      lappend faults "[$net getName]: $message"
    } elseif {[regexp {\[(WARNING|ERROR) PSM-\d+\]} $log]} {
      puts $file $log
      lappend faults "[$net getName]: [lindex [split $log \n] 0]"
    }
  }
  close $file
  if {[llength $faults]} {
    utl::error FLW 23 "[llength $faults] supply faults, see $report: [lindex $faults 0]"
  }
}

# ----------------------------------------------------------------------------
# Macros and ports
# ----------------------------------------------------------------------------

# A macro must be fixed inside the core, on the manufacturing grid, upright
# or mirrored, and clear of the other macros.
proc check_macros {report} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set grid   [[[ord::get_db] getTech] getManufacturingGrid]
  set faults {}
  set boxes  {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }

  set file [open $report w]
  puts $file "[expr {[llength $boxes] / 2}] macros"
  foreach fault $faults {
    puts $file $fault
  }
  close $file
  if {[llength $faults]} {
    utl::error FLW 24 "[llength $faults] macro placement faults, see $report: [lindex $faults 0]"
  }
}

proc check_ports_placed {} {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced]} {
    utl::error FLW 25 "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
  }
}
