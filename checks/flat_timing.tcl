#!/usr/bin/env tclsh
# ============================================================================
# flat_timing.tcl -- timing of the top and its tiles linked flat
# ============================================================================

set script [file normalize [info script]]
set root   [file dirname [file dirname $script]]
set top    [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "xrf_top"}]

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

# One result line: verdict, corner and mode, item, figures
proc line {verdict session item text} {
  format "%-5s %-12s %-16s %s" $verdict $session $item $text
}

proc signed {value} {
  if {$value eq "INF"} {
    return "none"
  }
  format "%+.1f" $value
}

set no_spef [expr {[setting NO_SPEF 0] ne "0"}]

# ----------------------------------------------------------------------------
# Driver: one sta session for each corner and mode
# ----------------------------------------------------------------------------

# With several corners in one session some clock latencies mix the corners,
# so every corner and mode gets a session of its own.
if {[info commands report_checks] eq ""} {
  set out      [setting FLAT_OUT]
  set corners  [setting FLAT_CORNERS "SS FF"]
  set modes    [setting FLAT_MODES "func shift"]
  set threads  [setting FLAT_THREADS 3]
  set timeout  [setting FLAT_TIMEOUT 1800]
  set problems {}

  if {$out eq ""} {
    puts [line FAIL setup inputs "FLAT_OUT is not set"]
    exit 1
  }
  file mkdir $out

  foreach tool {sta timeout} {
    if {[auto_execok $tool] eq ""} {
      lappend problems "$tool is not installed"
    }
  }
  foreach name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST} {
    if {![file readable [setting $name]]} {
      lappend problems "$name '[setting $name]' cannot be read"
    }
  }
  foreach mode $modes {
    if {![file readable $root/constraints/$top.$mode.sdc]} {
      lappend problems "no constraints of mode '$mode'"
    }
  }
  foreach corner $corners {
    if {[setting FLAT_LIBS_$corner] eq ""} {
      lappend problems "FLAT_LIBS_$corner is not set"
    }
    foreach lib [setting FLAT_LIBS_$corner] {
      if {![file readable $lib]} {
        lappend problems "Liberty $lib cannot be read"
      }
    }
    if {$no_spef} continue
    foreach name {FLAT_TOP_SPEF FLAT_TILE_SPEF} {
      set spef [string map [list % $corner] [setting $name]]
      if {![file readable $spef]} {
        lappend problems "$name of corner $corner '$spef' cannot be read"
      }
    }
  }

  set lines {}
  if {[llength $problems]} {
    foreach problem $problems {
      lappend lines [line FAIL setup inputs $problem]
    }
  } else {
    foreach corner $corners {
      foreach mode $modes {
        set session $corner/$mode
        set dir $out/$corner.$mode
        file delete -force $dir
        file mkdir $dir
        set started [clock seconds]
        set status [catch {
          exec env FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_SESSION_DIR=$dir FLAT_LIBS=[setting FLAT_LIBS_$corner] \
            timeout $timeout sta -no_init -no_splash -threads $threads -exit $script >$dir/session.log 2>@1
        } message]
        set seconds [expr {[clock seconds] - $started}]
        set found [expr {[file readable $dir/lines.txt] ? [split [string trim [read_text $dir/lines.txt]] \n] : {}}]
        set lines [concat $lines $found]
        set complete [expr {[lindex $found end] eq [line done $session session "$corner $mode complete"]}]
        if {[lsearch -regexp $found {^FAIL }] < 0 && (!$complete || $status)} {
          lappend lines [line FAIL $session session "sta ended early ([lindex [split $message \n] 0]), see $dir/session.log"]
        }
        lappend lines [line time $session session "$seconds s"]
      }
    }
  }

  set failed [expr {[lsearch -regexp $lines {^FAIL }] >= 0}]
  if {$failed} {
    set verdict "flat timing: FAIL"
  } elseif {$no_spef} {
    set verdict "flat timing: development run without parasitics (NO_SPEF), not a pass"
  } else {
    set verdict "flat timing: PASS"
  }

  set text "Flat timing of the top with its tiles, slack in ps\n\n"
  append text "Top netlist   [setting FLAT_TOP_NETLIST]\n"
  append text "Tile netlist  [setting FLAT_TILE_NETLIST]\n"
  if {$no_spef} {
    append text "Parasitics    none (NO_SPEF)\n"
  } else {
    append text "Top SPEF      [setting FLAT_TOP_SPEF]\n"
    append text "Tile SPEF     [setting FLAT_TILE_SPEF]\n"
  }
  append text "Run           [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S}]\n\n"
  append text "The port budgets of the top count from the register nearest the mean clock\n"
  append text "arrival at the top's own registers, as in the top's sign-off run. A path\n"
  append text "that starts or ends at a bank rests on its typical-only model and is marked\n"
  append text "as an estimate.\n\n"
  append text "[join [lsearch -all -inline -not -regexp $lines {^done }] \n]\n\n$verdict\n"
  write_text $out/summary.txt $text
  puts $text
  exit $failed
}

# ----------------------------------------------------------------------------
# Session: one corner and mode
# ----------------------------------------------------------------------------

set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set dir     $::env(FLAT_SESSION_DIR)
set session $corner/$mode
set lines   {}
set report  $dir/paths.txt
set started [clock seconds]

proc result {met item text} {
  set verdict [expr {!$met ? "FAIL" : $::no_spef ? "DEV" : "PASS"}]
  lappend ::lines [line $verdict $::session $item $text]
  puts [lindex $::lines end]
}

proc finish {} {
  lappend ::lines [line done $::session session "$::corner $::mode complete"]
  write_text $::dir/lines.txt "[join $::lines \n]\n"
  exit [expr {[lsearch -regexp $::lines {^FAIL }] >= 0}]
}

proc stop {item text} {
  result 0 $item $text
  write_text $::dir/lines.txt "[join $::lines \n]\n"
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

# Warning and error lines of captured messages
proc complaints {messages} {
  regexp -all -inline -line {^(?:Warning|Error).*$} $messages
}

proc full_name {pin} {
  sta::get_full_name $pin
}

# The tile instance that holds an instance, or ""
proc owning_tile {instance} {
  while {$instance ne "NULL" && $instance ne [sta::top_instance]} {
    if {[lsearch -exact $::tiles $instance] >= 0} {
      return $instance
    }
    set instance [$instance parent]
  }
  return ""
}

# The worst path of a search as slack, endpoint, startpoint and a note on
# cells with a typical-only view. Path ends do not outlive the next search.
proc worst_path {args} {
  set path_end [lindex [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    return {}
  }
  set start [[[$path_end path] start_path] pin]
  set end   [$path_end pin]
  set note  ""
  foreach pin [list $start $end] {
    set cell [[$pin instance] liberty_cell]
    if {$cell ne "NULL" && [$cell name] in $::typical_cells} {
      set note " (estimate: typical-only [$cell name] model)"
    }
  }
  dict create slack [sta::time_sta_ui [$path_end slack]] end [full_name $end] start $start note $note
}

# Full paths of one kind, appended to the session's path report
proc report_paths {title args} {
  set file [open $::report a]
  puts $file "\n[string repeat = 78]\n$title\n[string repeat = 78]"
  close $file
  report_checks {*}$args -fields {input_pin slew cap fanout} -digits 1 >> $::report
}

# Elapsed time of each step, in the session's log
proc progress {step} {
  puts "step  [format %-24s $step] [expr {[clock seconds] - $::started}] s"
}

# Whether an instance has an input on a clock network
proc clocked {instance} {
  set found 0
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && [sta::is_clock $pin]} {
      set found 1
    }
  }
  $pins finish
  return $found
}

if {[catch {

  # --------------------------------------------------------------------------
  # Libraries
  # --------------------------------------------------------------------------

  suppress_msg 1212

  # OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
  # which in shift mode would leave every gated register untimed. The Liberty
  # files that hold an ICG are read from copies without the condition of its
  # falling-only clock arc.
  file mkdir $dir/liberty
  set typical_cells {}
  foreach lib $::env(FLAT_LIBS) {
    set text [read_text $lib]
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1}]
    set source $lib
    if {$mended ne $text} {
      set source $dir/liberty/[file rootname [file tail $lib]][expr {[file extension $lib] eq ".gz" ? "" : ".lib"}]
      write_text $source $mended
    }
    if {![regexp {library\s*\(\s*"?([^")\s]+)} $text -> library] || ![read_liberty $source]} {
      stop libraries "$lib was not read"
    }
    if {$lib in [setting FLAT_TYPICAL_LIBS]} {
      foreach cell [get_lib_cells $library/*] {
        lappend typical_cells [get_name $cell]
      }
    }
  }

  progress libraries

  # --------------------------------------------------------------------------
  # Netlists, linked flat
  # --------------------------------------------------------------------------

  set messages [captured {
    read_verilog $::env(FLAT_TILE_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    set linked [link_design $top]
  }]
  puts -nonewline $messages
  if {!$linked} {
    stop link "$top could not be linked, see the log"
  }

  # Cells without a model stay as black boxes. Those without pins are the
  # physical cells (taps, fill) of a netlist written with them.
  set unlinked {}
  set physical 0
  foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] ne "NULL"} continue
    set pins [$instance pin_iterator]
    set connected [$pins has_next]
    $pins finish
    if {$connected} {
      dict incr unlinked [get_name [$instance cell]]
    } else {
      incr physical
    }
  }
  if {[dict size $unlinked]} {
    stop link "cells without a model: [lrange [dict keys $unlinked] 0 9]"
  }
  set warnings [complaints $messages]
  if {[llength $warnings]} {
    stop link "[llength $warnings] messages from the netlists, the first '[lindex $warnings 0]'"
  }

  set tile_module [setting FLAT_TILE xrf_tile]
  set tiles {}
  foreach instance [get_cells *] {
    if {![$instance is_leaf] && [get_name [$instance cell]] eq $tile_module} {
      lappend tiles $instance
    }
  }
  if {![llength $tiles]} {
    stop link "the top holds no instance of $tile_module"
  }
  result 1 link "[sta::network_leaf_instance_count] cells, [llength $tiles] tiles, $physical physical cells without pins"

  progress link

  # --------------------------------------------------------------------------
  # Parasitics
  # --------------------------------------------------------------------------

  proc spef_header {path key} {
    set file [open $path]
    set value ""
    while {[gets $file text] >= 0 && ![string match "\*D_NET*" $text]} {
      if {[regexp "^\\*$key\\s+\"?(\[^\"\]+)\"?\\s*$" $text -> value]} break
    }
    close $file
    return $value
  }

  # A flat layout's SPEF names its divider, which may not be the slash.
  proc read_parasitics {path design args} {
    set named [spef_header $path DESIGN]
    if {$named ne $design} {
      stop parasitics "$path is of '$named', not of $design"
    }
    set divider [spef_header $path DIVIDER]
    sta::set_path_divider [expr {$divider eq "" ? "/" : $divider}]
    set messages [captured {set read [read_spef {*}$args $path]}]
    sta::set_path_divider /
    set warnings [complaints $messages]
    if {!$read || [llength $warnings]} {
      stop parasitics "$path does not match the netlist: [llength $warnings] messages, the first '[lindex $warnings 0]'"
    }
  }

  if {!$no_spef} {
    set top_spef  [string map [list % $corner] $::env(FLAT_TOP_SPEF)]
    set tile_spef [string map [list % $corner] $::env(FLAT_TILE_SPEF)]
    read_parasitics $top_spef $top
    foreach tile $tiles {
      read_parasitics $tile_spef [get_name [$tile cell]] -path [full_name $tile]
    }

    # A driver without parasitics counts only where its net has a load.
    report_parasitic_annotation -report_unannotated > $dir/annotation.txt
    set loaded 0
    set partial 0
    set section ""
    foreach text [split [read_text $dir/annotation.txt] \n] {
      if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $text -> count section]} {
        if {$section eq "partially unannotated"} {
          set partial $count
        }
        continue
      }
      set name [string trim $text]
      if {$section ne "unannotated" || $name eq ""} continue
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        incr loaded
        continue
      }
      set pins [$pin connected_pin_iterator]
      while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
          incr loaded
          break
        }
      }
      $pins finish
    }
    if {$section eq ""} {
      stop parasitics "report_parasitic_annotation gave no count"
    }
    set text "[expr {1 + [llength $tiles]}] files, loaded nets without parasitics $loaded, partly annotated $partial"
    if {$loaded || $partial} {
      stop parasitics $text
    }
    result 1 parasitics $text
  }

  progress parasitics

  # --------------------------------------------------------------------------
  # Constraints of the mode, with the clocks propagated
  # --------------------------------------------------------------------------

  # The top's port budgets count from the mean clock arrival at the top's
  # own registers, as in the top's sign-off run, which sees each tile through
  # its timing view. Linked flat, the SDC's reference would take the mean
  # over the tiles' registers too, which at FF lay 100 ps ahead of the top's
  # in run R18. Each reference of the SDC is therefore replaced by the
  # register of the top nearest that mean at this corner.
  proc top_reference {name} {
    set clock [get_clocks $name]
    foreach other [all_clocks] {
      if {![$other is_propagated]} {
        set_propagated_clock $other
      }
    }
    set edge_time [sta::time_sta_ui [$clock time rise]]
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      set instance [$pin instance]
      set cell [get_name [$instance cell]]
      if {[owning_tile $instance] ne "" || $cell in $::typical_cells || [string match ICG* $cell]} continue
      set times {}
      foreach side {min max} {
        set time [get_property $pin arrival_${side}_rise]
        if {[string is double -strict $time] && abs($time) < 1e20} {
          lappend times $time
        }
      }
      if {[llength $times] == 2} {
        lappend arrivals [list [expr {([tcl::mathop::+ {*}$times]) / 2.0 - $edge_time}] $pin]
      }
    }
    if {![llength $arrivals]} {
      stop budgets "no register of the top has an arrival of $name"
    }
    set mean 0.0
    foreach entry $arrivals {
      set mean [expr {$mean + [lindex $entry 0]}]
    }
    set mean [expr {$mean / [llength $arrivals]}]
    set nearest [lindex [lsort -real -index 0 [lmap entry $arrivals {
      list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]
    }]] 0 1]
    lappend ::references [format "%s at %s (mean %.1f ps over %d registers)" $name \
                            [full_name $nearest] $mean [llength $arrivals]]
    list -clock $name -reference_pin $nearest
  }

  set ::clock_tree_built 1
  set ::references {}
  set sdc [setting FLAT_CONSTRAINTS $root/constraints]/$top.$mode.sdc
  set text [read_text $sdc]
  set calls [regexp -all {at_mean_arrival} $text]
  set replaced [regsub -all {\[at_mean_arrival ([A-Za-z_][A-Za-z0-9_]*)\]} $text {[top_reference \1]} text]
  if {!$calls || $replaced != $calls} {
    stop budgets "$sdc has $calls budget references, of which $replaced name a clock alone"
  }
  write_text $dir/constraints.sdc $text
  set messages [captured {read_sdc $dir/constraints.sdc}]
  puts -nonewline $messages
  set warnings [complaints $messages]
  if {[llength $warnings]} {
    stop constraints "[llength $warnings] messages from the SDC, the first '[lindex $warnings 0]'"
  }
  lappend lines [line note $session budgets "mean arrival at the top's registers of [join $::references {, }]"]

  # The SDC propagates its clocks once ::clock_tree_built is set. Setting them
  # again would time the whole design once more, so it is done only where
  # the SDC did not.
  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      set_propagated_clock $clock
    }
  }

  progress constraints

  # --------------------------------------------------------------------------
  # Slack of the whole design
  # --------------------------------------------------------------------------

  foreach {kind side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {$worst > 1e20} {
      stop $kind "no constrained path"
    }
    set path [worst_path -path_delay $side]
    set tns [sta::total_negative_slack -$side]
    result [expr {$worst >= 0}] $kind "WNS [signed $worst] at [dict get $path end], TNS [format %.1f $tns][dict get $path note]"
    report_paths "Worst $kind path of each group" -path_delay $side
  }

  progress slack

  # --------------------------------------------------------------------------
  # Paths across the tile boundary
  # --------------------------------------------------------------------------

  # Every path through a leaf pin of a boundary net on the far side of its
  # driver crosses the boundary, so the slack of those pins is that of the
  # crossing paths. Clock pins are left out.
  proc far_pins {pin inward} {
    set tile [owning_tile [$pin instance]]
    set found {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {![$other is_load] || [sta::is_clock $other]} continue
      if {[$other is_top_level_port]} {
        set inside 0
      } elseif {[$other is_leaf]} {
        set inside [expr {[owning_tile [$other instance]] eq $tile}]
      } else {
        continue
      }
      if {$inside == $inward} {
        lappend found $other
      }
    }
    $pins finish
    return $found
  }

  set boundary {}
  foreach tile $tiles {
    foreach {direction inward} {into 1 out 0} {
      foreach side {max min} {
        dict set boundary $tile $direction $side [list INF ""]
      }
      set port_direction [expr {$inward ? "input" : "output"}]
      foreach pin [get_pins -filter "direction == $port_direction" [full_name $tile]/*] {
        foreach far [far_pins $pin $inward] {
          foreach side {max min} {
            set slack [get_property $far slack_$side]
            lassign [dict get $boundary $tile $direction $side] worst
            if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
              dict set boundary $tile $direction $side [list $slack $far]
            }
          }
        }
      }
    }
  }

  set table "\nWorst slack of the paths across each tile's boundary\n\n"
  append table [format "%-10s %10s %10s %10s %10s\n" Tile "Into setup" "Into hold" "Out setup" "Out hold"]
  foreach tile $tiles {
    set row [list [full_name $tile]]
    foreach direction {into out} {
      foreach side {max min} {
        lappend row [signed [lindex [dict get $boundary $tile $direction $side] 0]]
      }
    }
    append table [format "%-10s %10s %10s %10s %10s\n" {*}$row]
  }
  write_text $dir/boundary.txt $table

  foreach {direction item} {into "into tiles" out "out of tiles"} {
    set text {}
    set met 1
    foreach {side kind} {max setup min hold} {
      set worst INF
      set far ""
      foreach tile $tiles {
        lassign [dict get $boundary $tile $direction $side] slack pin
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
          set worst $slack
          set far $pin
        }
      }
      if {$worst eq "INF"} {
        stop $item "no timed $kind path crosses the boundary"
      }
      set path [worst_path -through $far -path_delay $side]
      set worst [dict get $path slack]
      set met [expr {$met && $worst >= 0}]
      lappend text "$kind [signed $worst] at [dict get $path end][dict get $path note]"
      report_paths "Worst $kind path $item" -through $far -path_delay $side
    }
    result $met $item [join $text ", "]
  }

  progress boundary

  # --------------------------------------------------------------------------
  # Tile-root gate enable
  # --------------------------------------------------------------------------

  # The root gate is the clock gate among the endpoints behind the tile's
  # enable pin. A path that does not start at a register of the top is
  # named so.
  set enable_port [setting FLAT_ENABLE_PORT clk_en]
  foreach tile $tiles {
    set name [full_name $tile]
    set enable [get_pins -quiet $name/$enable_port]
    if {![llength $enable]} {
      stop "enable $name" "the tile has no pin $enable_port"
    }
    set gates {}
    foreach end [get_fanout -from $enable -endpoints_only -flat] {
      set instance [$end instance]
      set pins [$instance pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver] && [sta::is_clock $pin]} {
          lappend gates $end
          break
        }
      }
      $pins finish
    }
    if {[llength $gates] != 1} {
      stop "enable $name" "[llength $gates] clock gates behind $name/$enable_port, not one"
    }
    set gate [lindex $gates 0]
    set text {}
    set met 1
    foreach {side kind} {max setup min hold} {
      set path [worst_path -through $enable -to $gate -path_delay $side]
      if {![dict size $path]} {
        stop "enable $name" "no timed $kind path to [full_name $gate]"
      }
      set slack [dict get $path slack]
      set met [expr {$met && $slack >= 0}]
      if {$side eq "max"} {
        set start [dict get $path start]
      }
      lappend text "$kind [signed $slack]"
      report_paths "Root gate enable of $name, $kind" -through $enable -to $gate -path_delay $side
    }
    if {[$start is_top_level_port]} {
      set from "[full_name $start] (a port, not a register of the top)"
    } elseif {[owning_tile [$start instance]] ne "" || ![clocked [$start instance]]} {
      set from "[full_name [$start instance]] (not a register of the top)"
    } else {
      set from [full_name [$start instance]]
    }
    result $met "enable $name" "[join $text {, }] from $from to [full_name $gate]"
  }

  progress enable
  finish

} message]} {
  stop session "error: [lindex [split $message \n] 0]"
}
