#!/usr/bin/env tclsh
# ============================================================================
# clock_groups.tcl -- clock insertion delay and skew by register group
# ============================================================================

set script [file normalize [info script]]
set root   [file dirname [file dirname $script]]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_text {path} {
  set file [open $path]
  if {[file extension $path] eq ".gz"} {
    zlib push gunzip $file
  }
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# One result line: verdict, corner, item, figures
proc line {verdict corner item text} {
  format "%-5s %-6s %-12s %s" $verdict $corner $item $text
}

# ----------------------------------------------------------------------------
# Driver: one sta session for each corner
# ----------------------------------------------------------------------------

# Latencies of one corner can leak into another in a shared session, so
# every corner is timed alone.
if {[info commands report_checks] eq ""} {
  set out      [setting CLOCK_OUT]
  set corners  [setting CLOCK_CORNERS "SS FF"]
  set sdc      [setting CLOCK_SDC $root/constraints/xrf_top.func.sdc]
  set threads  [setting CLOCK_THREADS 2]
  set timeout  [setting CLOCK_TIMEOUT 1200]
  set problems {}

  if {$out eq ""} {
    puts [line FAIL setup inputs "CLOCK_OUT is not set"]
    exit 1
  }
  file mkdir $out

  foreach tool {sta timeout} {
    if {[auto_execok $tool] eq ""} {
      lappend problems "$tool is not installed"
    }
  }
  foreach name {CLOCK_NETLIST CLOCK_SPEF} {
    if {![file readable [setting $name]]} {
      lappend problems "$name '[setting $name]' cannot be read"
    }
  }
  if {![file readable $sdc]} {
    lappend problems "constraints '$sdc' cannot be read"
  }
  foreach corner $corners {
    if {[setting CLOCK_LIBS_$corner] eq ""} {
      lappend problems "CLOCK_LIBS_$corner is not set"
    }
    foreach lib [setting CLOCK_LIBS_$corner] {
      if {![file readable $lib]} {
        lappend problems "Liberty $lib cannot be read"
      }
    }
  }

  # Label and pattern list pairs, as the tree stage reads them
  set groups [setting CLOCK_GROUPS]
  if {[catch {llength $groups} count] || $count == 0 || $count % 2} {
    lappend problems "CLOCK_GROUPS is not a list of labels and patterns: '$groups'"
  } else {
    set labels [dict keys $groups]
    if {[llength $labels] != $count / 2} {
      lappend problems "CLOCK_GROUPS names a label twice"
    }
    foreach label {other tile-clocks bank-clocks} {
      if {$label in $labels} {
        lappend problems "CLOCK_GROUPS uses the reserved label $label"
      }
    }
  }
  foreach {name text} {CLOCK_TILE "tile cell and clock pin" CLOCK_BANK "bank cell and clock pin"} {
    if {[catch {llength [setting $name]} count] || $count != 2} {
      lappend problems "$name is not a $text: '[setting $name]'"
    }
  }

  set lines  {}
  set tables {}
  if {[llength $problems]} {
    foreach problem $problems {
      lappend lines [line FAIL setup inputs $problem]
    }
  } else {
    foreach corner $corners {
      set dir $out/$corner
      file delete -force $dir
      file mkdir $dir
      set started [clock seconds]
      set status [catch {
        exec env CLOCK_CORNER=$corner CLOCK_SESSION_DIR=$dir CLOCK_LIBS=[setting CLOCK_LIBS_$corner] \
          CLOCK_SDC=$sdc timeout $timeout sta -no_init -no_splash -threads $threads -exit $script \
          >$dir/session.log 2>@1
      } message]
      set seconds [expr {[clock seconds] - $started}]
      set found [expr {[file readable $dir/lines.txt] ? [split [string trim [read_text $dir/lines.txt]] \n] : {}}]
      set lines [concat $lines $found]
      set complete [expr {[lindex $found end] eq [line done $corner session "complete"]}]
      if {[lsearch -regexp $found {^FAIL }] < 0 && (!$complete || $status)} {
        lappend lines [line FAIL $corner session "sta ended early ([lindex [split $message \n] 0]), see $dir/session.log"]
      }
      if {[file readable $dir/table.txt]} {
        append tables [read_text $dir/table.txt] \n
      }
      lappend lines [line time $corner session "$seconds s"]
    }
  }

  set failed  [expr {[lsearch -regexp $lines {^FAIL }] >= 0}]
  set verdict [expr {$failed ? "clock groups: FAIL" : "clock groups: PASS"}]

  set text "Clock insertion delay and skew of the top by register group, in ps\n\n"
  append text "Netlist      [setting CLOCK_NETLIST]\n"
  append text "SPEF         [setting CLOCK_SPEF]\n"
  append text "Constraints  $sdc\n"
  append text "Run          [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S}]\n\n"
  append text "Each figure is the arrival of the active clock edge at a clock pin, midway\n"
  append text "between its early and late arrival with the constraints' derates, as the\n"
  append text "insertion delay of the flow's clock report. Skew is the largest minus the\n"
  append text "smallest arrival of a group on one clock. A register counts in every group\n"
  append text "whose patterns match its name, and in 'other' if none does. The bank clock\n"
  append text "pins load the tree through the banks' typical-only model, so their row is\n"
  append text "an estimate.\n\n"
  append text $tables
  append text "[join [lsearch -all -inline -not -regexp $lines {^done }] \n]\n\n$verdict\n"
  write_text $out/groups.txt $text
  puts $text
  exit $failed
}

# ----------------------------------------------------------------------------
# Session: one corner
# ----------------------------------------------------------------------------

set corner  $::env(CLOCK_CORNER)
set dir     $::env(CLOCK_SESSION_DIR)
set lines   {}

proc result {met item text} {
  lappend ::lines [line [expr {$met ? "PASS" : "FAIL"}] $::corner $item $text]
  puts [lindex $::lines end]
}

proc save {} {
  write_text $::dir/lines.txt "[join $::lines \n]\n"
}

proc stop {item text} {
  result 0 $item $text
  save
  exit 1
}

# Runs a command with its messages captured, which are returned
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    return -code error "$message\n$text"
  }
  return $text
}

proc complaints {messages} {
  regexp -all -inline -line {^(?:Warning|Error).*$} $messages
}

# Names as the tree stage matches them, without escapes
proc plain {name} {
  string map {\\ {}} $name
}

# Clock, arrival and problem of one clock pin. The arrival is midway between
# the early and late arrival of the active edge, less the edge's time.
proc clock_arrival {pin edge} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return [list "" "" [expr {[llength $clocks] ? "[llength $clocks] clocks" : "no clock"}]]
  }
  set clock [lindex $clocks 0]
  if {![$clock is_propagated]} {
    return [list [get_name $clock] "" "an ideal clock"]
  }
  set times {}
  foreach side {min max} {
    set time [get_property $pin arrival_${side}_$edge]
    if {![string is double -strict $time] || abs($time) > 1e20} {
      return [list [get_name $clock] "" "no $side arrival"]
    }
    lappend times $time
  }
  set edge_time [sta::time_sta_ui [$clock time $edge]]
  list [get_name $clock] [expr {([tcl::mathop::+ {*}$times]) / 2.0 - $edge_time}] ""
}

if {[catch {

  # --------------------------------------------------------------------------
  # Libraries, netlist and parasitics
  # --------------------------------------------------------------------------

  suppress_msg 1212
  foreach lib $::env(CLOCK_LIBS) {
    if {![read_liberty $lib]} {
      stop libraries "$lib was not read"
    }
  }

  # Physical cells without a model (taps, fill) link as black boxes.
  set messages [captured {
    read_verilog $::env(CLOCK_NETLIST)
    set linked [link_design xrf_top]
  }]
  if {!$linked} {
    stop link "xrf_top could not be linked: [lindex [complaints $messages] 0]"
  }
  set unlinked {}
  foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] ne "NULL"} continue
    set pins [$instance pin_iterator]
    if {[$pins has_next]} {
      dict incr unlinked [get_name [$instance cell]]
    }
    $pins finish
  }
  if {[dict size $unlinked]} {
    stop link "cells without a model: [lrange [dict keys $unlinked] 0 9]"
  }
  result 1 link "[sta::network_leaf_instance_count] cells"

  # A SPEF that does not match the netlist is reported, and the arrivals are
  # still measured, so that a damaged netlist shows its own failure too.
  set messages [captured {set read [read_spef $::env(CLOCK_SPEF)]}]
  set warnings [complaints $messages]
  result [expr {$read && ![llength $warnings]}] parasitics \
    "[llength $warnings] messages from the SPEF[expr {[llength $warnings] ? ", the first '[lindex $warnings 0]'" : ""}]"

  # --------------------------------------------------------------------------
  # Constraints, clocks propagated
  # --------------------------------------------------------------------------

  set ::clock_tree_built 1
  set messages [captured {read_sdc $::env(CLOCK_SDC)}]
  set warnings [complaints $messages]
  if {[llength $warnings]} {
    stop constraints "[llength $warnings] messages from the SDC, the first '[lindex $warnings 0]'"
  }
  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      set_propagated_clock $clock
    }
  }
  sta::worst_slack_cmd max

  # A clock net without parasitics would make its registers look early. A
  # driver counts only where its net has a load.
  proc loaded {pin} {
    set pins [$pin connected_pin_iterator]
    set found 0
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        set found 1
      }
    }
    $pins finish
    return $found
  }

  report_parasitic_annotation -report_unannotated > $dir/annotation.txt
  set bare {}
  set section ""
  foreach text [split [read_text $dir/annotation.txt] \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $text -> section]} continue
    set pin [sta::find_pin [string trim $text]]
    if {$section ne "" && $pin ne "NULL" && [sta::is_clock $pin] && [loaded $pin]} {
      lappend bare [plain [get_full_name $pin]]
    }
  }
  if {$section eq ""} {
    stop parasitics "report_parasitic_annotation gave no count"
  }
  result [expr {![llength $bare]}] clock-nets \
    "loaded clock drivers without parasitics or with part of them: [llength $bare][expr {[llength $bare] ? ", the first [lindex $bare 0]" : ""}]"

  # --------------------------------------------------------------------------
  # Clock pins by group
  # --------------------------------------------------------------------------

  # Registers are the SDF and DFF cells, as in the tree stage. The ASAP7
  # flops whose names carry an L after the family take the falling edge.
  set groups  $::env(CLOCK_GROUPS)
  set matched [dict map {label patterns} $groups {lrepeat [llength $patterns] 0}]
  set pins    {}
  set shared  0
  foreach instance [sta::network_leaf_instances] {
    set cell [$instance liberty_cell]
    if {$cell eq "NULL" || ![regexp {^(SDF|DFF)(L?)} [get_name $cell] -> family low]} continue
    set name [plain [get_full_name $instance]]
    set found {}
    dict for {label patterns} $groups {
      set index 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          dict set matched $label [lreplace [dict get $matched $label] $index $index 1]
          if {$label ni $found} {
            lappend found $label
          }
        }
        incr index
      }
    }
    if {[llength $found] > 1} {
      incr shared
    }
    set pin [get_pins -quiet [get_full_name $instance]/CLK]
    lappend pins [list [expr {[llength $found] ? $found : "other"}] $pin $name [expr {$low eq "L" ? "fall" : "rise"}]]
  }

  foreach {label setting} {tile-clocks CLOCK_TILE bank-clocks CLOCK_BANK} {
    lassign $::env($setting) master port
    foreach instance [get_cells -quiet -filter "ref_name == $master" *] {
      set name [plain [get_full_name $instance]]
      lappend pins [list $label [get_pins -quiet [get_full_name $instance]/$port] $name/$port rise]
    }
  }

  dict for {label flags} $matched {
    set index 0
    foreach flag $flags {
      if {!$flag} {
        result 0 patterns "$label: '[lindex [dict get $groups $label] $index]' matches no register"
      }
      incr index
    }
  }

  # --------------------------------------------------------------------------
  # Arrivals
  # --------------------------------------------------------------------------

  set times    {}
  set missing  {}
  foreach entry $pins {
    lassign $entry labels pin name edge
    if {$pin eq ""} {
      lappend missing "$name has no clock pin"
      continue
    }
    lassign [clock_arrival $pin $edge] clock time problem
    if {$problem ne ""} {
      lappend missing "[plain [get_full_name $pin]] ($problem)"
      continue
    }
    foreach label $labels {
      dict lappend times [list $label $clock] $time
    }
  }
  set count [llength $missing]
  result [expr {$count == 0}] arrivals \
    "clock pins without a propagated clock arrival: $count[expr {$count ? ", the first [join [lrange $missing 0 4] {, }]" : ""}]"
  foreach text [lrange $missing 5 end] {
    puts "without arrival: $text"
  }

  # Every group of the setting and both macro groups must hold clock pins.
  set seen [lsort -unique [lmap key [dict keys $times] {lindex $key 0}]]
  foreach label [concat [dict keys $groups] tile-clocks bank-clocks] {
    if {$label ni $seen} {
      result 0 groups "$label holds no clock pin with an arrival"
    }
  }
  if {$shared} {
    lappend lines [line note $corner groups "registers in more than one group: $shared"]
  }

  # --------------------------------------------------------------------------
  # Table
  # --------------------------------------------------------------------------

  set order [concat [dict keys $groups] other tile-clocks bank-clocks]
  set table "Corner $corner\n\n"
  append table [format "%-12s %-9s %6s %8s %8s %8s %7s\n" group clock pins min mean max skew]
  foreach label $order {
    foreach key [lsort [dict keys $times]] {
      lassign $key group clock
      if {$group ne $label} continue
      set values [dict get $times $key]
      set low    [tcl::mathfunc::min {*}$values]
      set high   [tcl::mathfunc::max {*}$values]
      set mean   [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
      append table [format "%-12s %-9s %6d %8.1f %8.1f %8.1f %7.1f\n" \
                      $label $clock [llength $values] $low $mean $high [expr {$high - $low}]]
    }
  }
  write_text $dir/table.txt $table
  puts $table

  lappend lines [line done $corner session "complete"]
  save
  exit [expr {[lsearch -regexp $lines {^FAIL }] >= 0}]

} message]} {
  stop session "error: [lindex [split $message \n] 0]"
}
