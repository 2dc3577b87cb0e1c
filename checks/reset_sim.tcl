#!/usr/bin/env tclsh
# ============================================================================
# reset_sim.tcl -- four-state reset simulation of the block netlists
# ============================================================================

set here [file dirname [file normalize [info script]]]
set root [file dirname $here]

proc fail {text} {
  puts "FAIL  setup                    $text"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
  return $path
}

proc read_text {path} {
  set file [open [need_file $path]]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# Runs a tool under the time limit with its output in a log. Any failure
# ends the check with the end of the log.
proc run {log args} {
  if {[catch {exec timeout $::timeout {*}$args >$log 2>@1} message]} {
    set lines [split [string trim [read_text $log]] \n]
    puts [join [lrange $lines end-19 end] \n]
    if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
      fail "[lindex $args 0] timed out after $::timeout s, see $log"
    }
    fail "[lindex $args 0] failed, see $log: [lindex [split $message \n] 0]"
  }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Synthesized netlists by default. The placed or routed ones (scan flops,
# clock tree, taps and fill) are given by the same two variables.
set top_netlist  [setting RESET_NETLIST_TOP  $root/build/xrf_top/synth.v]
set tile_netlist [setting RESET_NETLIST_TILE $root/build/xrf_tile/synth.v]
set out          [setting RESET_OUT          $root/build/reset_sim]
set timeout      [setting RESET_TIMEOUT      600]
set kit          [setting FLOW_HOME          /opt/orfs/flow]/platforms/asap7/verilog

foreach tool {iverilog vvp timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}
need_file $top_netlist
need_file $tile_netlist
file mkdir $out
set started [clock seconds]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The kit's models are RVT only, and the three flavours share their logic.
# Flops, latches and clock gates become wrappers around them (below).
proc model_netlist {netlist module copy} {
  set text [read_text $netlist]
  if {![regexp -line "^\\s*module\\s+$module\\s*\\(" $text]} {
    fail "$netlist holds no module $module"
  }
  regsub -all -line {^(\s*)((?:SDF|DFF|DHL|DLL|ICG)\w*)_ASAP7_75t_(?:L|R|SL)(\s)} $text {\1sim_\2\3} text
  regsub -all -line {^(\s*)(\w+)_ASAP7_75t_(?:L|SL)(\s)} $text {\1\2_ASAP7_75t_R\3} text
  write_text $copy "`timescale 1ns/1ps\n$text"
  return $text
}

set top_text  [model_netlist $top_netlist xrf_top $out/xrf_top.v]
set tile_text [model_netlist $tile_netlist xrf_tile $out/xrf_tile.v]
if {[regexp -line {^\s*module\s+xrf_tile\s*\(} $top_text]} {
  fail "$top_netlist defines xrf_tile itself, so the tile netlist would not replace it"
}

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

set kit_files [lsort [glob -nocomplain $kit/stdcell/asap7sc7p5t_*_RVT_*.v]]
set sequential [lsearch -all -inline $kit_files *_SEQ_RVT_*]
if {[llength $sequential] != 1} {
  fail "no single sequential model file in $kit/stdcell"
}

# Flop outputs are delayed, because with zero-delay models a flop behind
# more clock gates or buffers would take its neighbour's new value. Each flop
# prints its name when its output is unknown at a sweep, and each clock gate
# when its enable is not high.
set wrappers ""
foreach {-> name ports outputs inputs} [regexp -all -inline \
    {module ((?:SDF|DFF|DHL|DLL|ICG)\w*)_ASAP7_75t_R \(([^)]*)\);\s*output ([^;]*);\s*input ([^;]*);} \
    [read_text [lindex $sequential 0]]] {
  set outputs [split [string map {" " ""} $outputs] ,]
  set inputs  [split [string map {" " ""} $inputs] ,]
  append wrappers "module sim_$name ($ports);\n  output [join $outputs {, }];\n  input [join $inputs {, }];\n"
  set connections {}
  if {[string match ICG* $name]} {
    foreach port [concat $outputs $inputs] {
      lappend connections ".$port\($port\)"
    }
    append wrappers "  always @(reset_tb.gate_sweep) if ((ENA | SE) !== 1'b1) \$display(\"GATE %b %m\", ENA | SE);\n"
  } else {
    foreach port $outputs {
      append wrappers "  wire ${port}_undelayed;\n  assign #0.05 $port = ${port}_undelayed;\n"
      append wrappers "  always @(reset_tb.flop_sweep) if (\$isunknown($port)) \$display(\"FLOP %b %m\", $port);\n"
      lappend connections ".$port\(${port}_undelayed\)"
    }
    foreach port $inputs {
      lappend connections ".$port\($port\)"
    }
  }
  append wrappers "  ${name}_ASAP7_75t_R model ([join $connections {, }]);\nendmodule\n\n"
}
if {![string match *sim_DFFASRHQNx1* $wrappers] || ![string match *sim_ICGx1* $wrappers]} {
  fail "no flop or clock-gate models found in [lindex $sequential 0]"
}
write_text $out/sim_cells.v "`timescale 1ns/1ps\n\n$wrappers"

# Every cell of the netlists needs a model. Physical cells without a model
# and without pins (taps, fill, decaps) become empty modules.
set defined {}
foreach file [concat $kit_files $kit/stdcell/empty.v $out/sim_cells.v $here/reset/reset_bank.sv] {
  foreach {-> name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read_text $file]] {
    dict set defined $name 1
  }
}
dict set defined xrf_tile 1
set empty ""
set missing {}
foreach text [list $top_text $tile_text] {
  regsub -all -line {^(\s*)(\w+)_ASAP7_75t_(?:L|SL)(\s)} $text {\1\2_ASAP7_75t_R\3} text
  foreach {-> cell instance connections} [regexp -all -inline -line {^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)} $text] {
    if {[dict exists $defined $cell] || $cell in {module input output wire inout assign}} {
      continue
    }
    if {[string trim $connections] eq ")"} {
      append empty "module $cell;\nendmodule\n"
      dict set defined $cell 1
    } else {
      dict set missing $cell 1
    }
  }
}
if {[dict size $missing] > 0} {
  fail "no model for the cells [lsort [dict keys $missing]]"
}
write_text $out/empty_cells.v $empty

# ----------------------------------------------------------------------------
# Flops that the resets reach
# ----------------------------------------------------------------------------

# Output pins of every cell, from the kit's models, the bank model and the
# tile's ports
set outputs [dict create fakeram_256x128 rd_out]
foreach file $kit_files {
  foreach {-> name pins} [regexp -all -inline {module (\w+)_ASAP7_75t_R \([^)]*\);\s*output ([^;]*);} [read_text $file]] {
    dict set outputs $name [split [string map {" " "" "\t" ""} $pins] ,]
  }
}
foreach {-> name} [regexp -all -inline -line {^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;} $tile_text] {
  dict lappend outputs xrf_tile $name
}

# The flops whose data inputs a reset reaches through logic from its start
# nets. The walk stops at flops, clock gates and macros, and scan inputs
# don't count. The netlist is walked because synthesis names don't tell a
# reset from a functional clear.
proc reset_flops {text starts} {
  set loads   [dict create]
  set drives  [dict create]
  set flops   [dict create]
  foreach {-> cell instance connections} [regexp -all -inline \
      {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:\s*\.\w+\s*\([^()]*\)\s*,?)*)\s*\)\s*;} $text] {
    set instance [string trimleft $instance \\]
    regsub {^sim_(\w+)$} $cell {\1} base
    regsub {_ASAP7_75t_(?:L|R|SL)$} $base {} base
    set sequential [regexp {^sim_} $cell]
    if {$sequential && ![string match ICG* $base]} {
      dict set flops $instance 1
    }
    set pins_out [expr {[dict exists $::outputs $base] ? [dict get $::outputs $base] : {}}]
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $connections] {
      set net [string trimleft $net \\]
      if {$pin in $pins_out} {
        if {!$sequential && $base ne "xrf_tile" && $base ne "fakeram_256x128"} {
          dict lappend drives $instance $net
        }
      } elseif {!$sequential || $pin eq "D"} {
        dict lappend loads $net $instance
      }
    }
  }
  foreach {-> to from} [regexp -all -inline -line {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;} $text] {
    dict lappend drives "assign $to" [string trimleft $to \\]
    dict lappend loads [string trimleft $from \\] "assign $to"
  }

  set reached [dict create]
  set seen    [dict create]
  set queue   $starts
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net] || ![dict exists $loads $net]} {
      continue
    }
    dict set seen $net 1
    foreach instance [dict get $loads $net] {
      if {[dict exists $flops $instance]} {
        dict set reached $instance 1
      } elseif {[dict exists $drives $instance]} {
        lappend queue {*}[dict get $drives $instance]
      }
    }
  }
  return [list [dict keys $reached] [dict size $flops]]
}

# Start nets: the internal exchange reset after its hold, the internal fabric
# reset, and the tile's reset pin
proc output_net {text name} {
  regsub -all {[][\\.$^*+?(){}|]} $name {\\&} quoted
  if {![regexp -indices -line "^\\s*sim_\\w+\\s+\\\\$quoted\\S*\\s*\\(" $text found]} {
    fail "no flop $name in the netlist"
  }
  set block [string range $text [lindex $found 0] [string first ";" $text [lindex $found 0]]]
  if {![regexp {\.QN\(\s*([^()]*?)\s*\)} $block -> net]} {
    fail "flop $name drives nothing"
  }
  return [string trimleft $net \\]
}

set top_starts [list [output_net $top_text u_exch_reset_hold.hold_q] [output_net $top_text {u_fab_reset_sync.settle_q[1]}]]
lassign [reset_flops $top_text $top_starts] top_reset top_count
lassign [reset_flops $tile_text exch_rst_n] tile_reset tile_count
if {[llength $top_reset] == 0 || [llength $tile_reset] == 0} {
  fail "the resets reach no flop, [llength $top_reset] at the top and [llength $tile_reset] in the tile"
}

# The reset chain flops themselves are judged too.
set reset_names [dict create]
foreach name $top_reset {
  dict set reset_names $name 1
}
foreach {-> name} [regexp -all -inline {\n\s*sim_\w+\s+\\?(u_(?:exch|fab)_reset_(?:sync|hold)\.\S+)} $top_text] {
  dict set reset_names $name 1
}
foreach name $tile_reset {
  for {set tile 0} {$tile < 8} {incr tile} {
    dict set reset_names u_tile$tile.$name 1
  }
}
puts [format "INFO  %-24s flops    %d of %d at the top and %d of %d in each tile are reached by a reset" "netlists" \
        [llength $top_reset] $top_count [llength $tile_reset] $tile_count]

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

set sources [list $here/reset/reset_tb.sv $out/sim_cells.v $out/empty_cells.v $here/reset/reset_bank.sv \
               $out/xrf_top.v $out/xrf_tile.v {*}$kit_files $kit/stdcell/empty.v]

file delete $out/reset.vvp
run $out/compile.log iverilog -g2012 -s reset_tb -o $out/reset.vvp {*}$sources

# The kit's timing blocks give one known message, which is harmless here
# because the models have no delays.
foreach line [split [string trim [read_text $out/compile.log]] \n] {
  if {$line ne "" && ![regexp {asap7sc7p5t_SEQ_RVT_\w+\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$} $line]} {
    fail "iverilog: $line"
  }
}
set compiled [clock seconds]

run $out/simulation.log vvp -n $out/reset.vvp
set finished [clock seconds]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Flops that a reset reaches must be known at every sweep. The others hold
# data, which may stay unknown, and are only counted.

set passed  0
set failed  0
set done    0
set point   ""
set sweeps  {}
set details ""
set shown   40
foreach line [split [string trim [read_text $out/simulation.log]] \n] {
  if {[regexp {^(PASS|FAIL|INFO)  } $line -> verdict]} {
    puts $line
    if {$verdict eq "PASS"} {
      incr passed
    } elseif {$verdict eq "FAIL"} {
      incr failed
    }
  } elseif {[regexp {^SWEEP (\S+) (judged|shown)$} $line -> point mode]} {
    dict set sweeps $point [dict create reset 0 data 0 unknown 0 off 0 judged [expr {$mode eq "judged"}]]
  } elseif {[regexp {^SWEPT (\S+)$} $line -> swept] && $swept eq $point} {
    dict with sweeps $point {
      set flop_verdict [expr {!$judged ? "INFO" : ($reset > 0 ? "FAIL" : "PASS")}]
      set gate_verdict [expr {!$judged ? "INFO" : ($unknown > 0 ? "FAIL" : "PASS")}]
      set flops_more [expr {$judged && $reset > $shown ? ", [expr {$reset - $shown}] of them not listed" : ""}]
      set gates_more [expr {$judged && $unknown > $shown ? ", [expr {$unknown - $shown}] of them not listed" : ""}]
    }
    puts [format "%s  %-24s flops    %d reset flops unknown%s, %d data flops unknown" $flop_verdict $point \
            [dict get $sweeps $point reset] $flops_more [dict get $sweeps $point data]]
    puts [format "%s  %-24s gates    %d enables unknown%s, %d gates off" $gate_verdict $point \
            [dict get $sweeps $point unknown] $gates_more [dict get $sweeps $point off]]
    foreach verdict [list $flop_verdict $gate_verdict] {
      if {$verdict eq "PASS"} {
        incr passed
      } elseif {$verdict eq "FAIL"} {
        incr failed
      }
    }
    set point ""
  } elseif {[regexp {^FLOP (\S) reset_tb\.dut\.(.*\S)\s*$} $line -> level name] && $point ne ""} {
    if {[dict exists $reset_names $name]} {
      dict with sweeps $point {incr reset}
      append details "$point  reset flop $name is $level\n"
      if {[dict get $sweeps $point judged] && [dict get $sweeps $point reset] <= $shown} {
        puts [format "FAIL  %-24s flop     %s is %s" $point $name $level]
      }
    } else {
      dict with sweeps $point {incr data}
      append details "$point  data flop  $name is $level\n"
    }
  } elseif {[regexp {^GATE (\S) reset_tb\.dut\.(.*\S)\s*$} $line -> level name] && $point ne ""} {
    if {$level eq "0"} {
      dict with sweeps $point {incr off}
      append details "$point  gate off   $name\n"
    } else {
      dict with sweeps $point {incr unknown}
      append details "$point  gate unknown $name\n"
      if {[dict get $sweeps $point judged] && [dict get $sweeps $point unknown] <= $shown} {
        puts [format "FAIL  %-24s gate     %s has an unknown enable" $point $name]
      }
    }
  } elseif {$line eq "DONE"} {
    set done 1
  } elseif {![regexp {: \$finish called at \d+ } $line]} {
    incr failed
    puts "FAIL  output                   unexpected simulator line: $line"
  }
}
write_text $out/unknown.txt $details
if {!$done || [dict size $sweeps] != 7} {
  fail "the simulation stopped early, see $out/simulation.log"
}

puts [format "reset simulation: %d passed, %d failed, netlists %s and %s, models and compile %d s, simulation %d s" \
        $passed $failed [file tail $top_netlist] [file tail $tile_netlist] \
        [expr {$compiled - $started}] [expr {$finished - $compiled}]]
exit [expr {$failed > 0}]
