#!/usr/bin/env tclsh
# ============================================================================
# scan_shift.tcl -- scan shift simulation of a placed or routed level
# ============================================================================
#
# tclsh checks/scan_shift.tcl with SCAN_LEVEL (xrf_tile or xrf_top), SCAN_DB
# (the database), SCAN_CHAINS (the level's chain report) and SCAN_OUT (a work
# folder). The top also needs SCAN_TILE_DB and SCAN_TILE_CHAINS. There the
# tiles are shift registers of their chains' lengths by default, and their
# netlists with SCAN_TILES=netlist. Every chain prints one PASS or FAIL line.
# A failing chain, a missing input or a tool error ends the run with exit
# code 1.

set here [file dirname [file normalize [info script]]]

proc fail {text} {
  puts "FAIL  setup      $text"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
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

# Runs a tool with its output in a log. Any failure ends the check with the
# end of the log.
proc run {log args} {
  if {[catch {exec {*}$args >$log 2>@1} message]} {
    set lines [split [string trim [read_text $log]] \n]
    puts [join [lrange $lines end-19 end] \n]
    set tool [lindex $args [expr {[lindex $args 0] eq "timeout" ? 2 : 0}]]
    fail "[file tail $tool] failed, see $log: [lindex [split $message \n] 0]"
  }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set level    [need SCAN_LEVEL]
set database [need_file [need SCAN_DB]]
set out      [need SCAN_OUT]
set timeout  [expr {[info exists ::env(SCAN_TIMEOUT)] ? $::env(SCAN_TIMEOUT) : 3600}]
set tiles    [expr {[info exists ::env(SCAN_TILES)] ? $::env(SCAN_TILES) : "model"}]
set kit      [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/verilog

foreach tool {openroad iverilog vvp timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}
if {$level ni {xrf_tile xrf_top}} {
  fail "unknown level $level"
}
if {$tiles ni {model netlist}} {
  fail "SCAN_TILES is $tiles, not model or netlist"
}
file mkdir $out

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# Chain lines of the flow's chain report, checked against its summary line
proc read_chains {path} {
  set chains [dict create]
  set total  0
  set summary ""
  foreach line [split [read_text $path] \n] {
    if {[regexp {^(\d+)\s+(\d+)\s+(true|inverted)\s+\S+\s+[0-9.]+\s+\S+\s+\S+$} $line -> bit length]} {
      dict set chains $bit $length
      incr total $length
    } elseif {[regexp {^(\d+) scan flops in (\d+) chains, \d+ left out$} $line -> flops count]} {
      set summary [list $flops $count]
    }
  }
  if {$summary ne [list $total [dict size $chains]]} {
    fail "$path: chain lines ($total flops in [dict size $chains] chains) disagree with its summary ($summary)"
  }
  return $chains
}

set chains [read_chains [need SCAN_CHAINS]]

# At the top, tile t owns chains 4t to 4t+3
if {$level eq "xrf_top"} {
  set tile_chains [read_chains [need SCAN_TILE_CHAINS]]
  for {set tile 0} {$tile < 8} {incr tile} {
    dict for {bit length} $tile_chains {
      dict set chains [expr {4 * $tile + $bit}] $length
    }
  }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

proc write_netlist {database netlist} {
  set script [file rootname $netlist].tcl
  write_text $script "read_db {$database}\nwrite_verilog {$netlist}\n"
  file delete $netlist
  run [file rootname $netlist].log openroad -no_init -no_splash -threads 1 -exit $script
  need_file $netlist
}

# The kit's models are RVT only, and the three flavours share their logic.
# Flops and latches get a wrapper that delays their outputs, because with
# zero-delay models a flop behind more clock gates or buffers would take its
# neighbour's new value.
proc model_netlist {netlist} {
  set text [read_text $netlist]
  regsub -all -line {^(\s*)((?:SDF|DFF|DHL|DLL)\w*)_ASAP7_75t_(?:L|R|SL)(\s)} $text {\1delayed_\2\3} text
  regsub -all -line {^(\s*)(\w+)_ASAP7_75t_(?:L|SL)(\s)} $text {\1\2_ASAP7_75t_R\3} text
  write_text [file rootname $netlist]_model.v "`timescale 1ns/1ps\n$text"
  return [file rootname $netlist]_model.v
}

# Ports of a written netlist as name, direction and range
proc netlist_ports {netlist} {
  set ports [dict create]
  foreach {-> direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);$} \
                                       [read_text $netlist]] {
    dict set ports $name [list $direction [string trim $range]]
  }
  return $ports
}

set netlists {}
set started [clock seconds]
write_netlist $database $out/$level.v
lappend netlists [model_netlist $out/$level.v]
if {$level eq "xrf_top"} {
  write_netlist [need_file [need SCAN_TILE_DB]] $out/xrf_tile.v
  if {$tiles eq "netlist"} {
    lappend netlists [model_netlist $out/xrf_tile.v]
  } else {
    # Each tile chain becomes a shift register of its length, inverted where
    # the chain inverts, so that the top's own chains and the wiring of the
    # tile chains to the ports are what this run checks.
    set ports [netlist_ports $out/xrf_tile.v]
    set clocks [lsearch -all -inline [dict keys $ports] *_clk]
    if {[llength $clocks] != 1} {
      fail "the tile has clocks '$clocks', not one"
    }
    set text "`timescale 1ns/1ps\n\nmodule xrf_tile ([join [dict keys $ports] {, }]);\n"
    dict for {name entry} $ports {
      append text "  [lindex $entry 0] [lindex $entry 1] $name;\n"
    }
    dict for {bit length} $tile_chains {
      append text "\n  reg \[[expr {$length - 1}]:0\] chain_$bit;\n"
      set shifted [expr {$length > 1 ? "{chain_$bit\[[expr {$length - 2}]:0\], scan_in\[$bit\]}" : "scan_in\[$bit\]"}]
      append text "  always @(posedge $clocks) chain_$bit <= $shifted;\n"
      append text "  assign #0.05 scan_out\[$bit\] = chain_$bit\[[expr {$length - 1}]\] ^ 1'b[expr {$length % 2}];\n"
    }
    append text "\nendmodule\n"
    write_text $out/xrf_tile_chains.v $text
    lappend netlists $out/xrf_tile_chains.v
  }
}

# ----------------------------------------------------------------------------
# Models and wrapper
# ----------------------------------------------------------------------------

set sequential [glob -nocomplain $kit/stdcell/asap7sc7p5t_SEQ_RVT_*.v]
if {[llength $sequential] != 1} {
  fail "no single sequential model file in $kit/stdcell"
}
set models ""
foreach {-> name ports outputs inputs} [regexp -all -inline \
    {module ((?:SDF|DFF|DHL|DLL)\w*)_ASAP7_75t_R \(([^)]*)\);\s*output ([^;]*);\s*input ([^;]*);} \
    [read_text [lindex $sequential 0]]] {
  append models "module delayed_$name ($ports);\n  output $outputs;\n  input $inputs;\n"
  set connections {}
  foreach port [split [string map {" " ""} $ports] ,] {
    if {$port in [split [string map {" " ""} $outputs] ,]} {
      append models "  wire ${port}_undelayed;\n  assign #0.05 $port = ${port}_undelayed;\n"
      lappend connections ".$port\(${port}_undelayed\)"
    } else {
      lappend connections ".$port\($port\)"
    }
  }
  append models "  ${name}_ASAP7_75t_R model ([join $connections {, }]);\nendmodule\n\n"
}
if {$models eq ""} {
  fail "no flop models found in [lindex $sequential 0]"
}
write_text $out/delayed_flops.v "`timescale 1ns/1ps\n\n$models"

# Clocks run together, resets are held off, and the other inputs float, so
# that shift can depend on none of them.
set ports [netlist_ports $out/$level.v]
foreach name {scan_en test_mode scan_in scan_out} {
  if {![dict exists $ports $name]} {
    fail "$level has no port $name"
  }
}
if {![regexp {^\[(\d+):0\]$} [lindex [dict get $ports scan_in] 1] -> top_bit]} {
  fail "scan_in of $level is not a vector"
}
set width [expr {$top_bit + 1}]

set connections {}
dict for {name entry} $ports {
  if {[string match *_clk $name]} {
    lappend connections ".$name\(clk\)"
  } elseif {[string match *_rst_n $name]} {
    lappend connections ".$name\(1'b1\)"
  } elseif {$name in {scan_en test_mode scan_in scan_out}} {
    lappend connections ".$name\($name\)"
  }
}
write_text $out/scan_dut.v [subst {`timescale 1ns/1ps

module scan_dut (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic \[[expr {$width - 1}]:0\] scan_in,
  output wire  \[[expr {$width - 1}]:0\] scan_out
);

  $level level ([join $connections {, }]);

endmodule
}]

set table ""
for {set bit 0} {$bit < $width} {incr bit} {
  if {![dict exists $chains $bit]} {
    fail "scan_out\[$bit\] has no chain in the chain reports"
  }
  append table "$bit [dict get $chains $bit]\n"
}
write_text $out/chains.txt $table

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Long enough to fill the longest chain and flush it once more
set longest [tcl::mathfunc::max {*}[dict values $chains]]
set cycles  [expr {2 * $longest + 64}]

set sources [list $here/scan/scan_shift_tb.sv $out/scan_dut.v $out/delayed_flops.v {*}$netlists \
               {*}[lsort [glob $kit/stdcell/asap7sc7p5t_*.v]] $kit/stdcell/empty.v]

# The banks hold no scan flops, and the kit's bank model doesn't compile in
# Icarus, so they are empty here.
if {$level eq "xrf_top"} {
  write_text $out/banks.v [join {
    "module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);"
    "  output [127:0] rd_out;"
    "  input  [7:0]   addr_in;"
    "  input          we_in;"
    "  input  [127:0] wd_in;"
    "  input          clk;"
    "  input          ce_in;"
    "endmodule"
  } \n]\n
  lappend sources $out/banks.v
}

file delete $out/scan_shift.vvp
run $out/compile.log iverilog -g2012 -s scan_shift_tb -o $out/scan_shift.vvp \
  -P scan_shift_tb.WIDTH=$width -P scan_shift_tb.CYCLES=$cycles {*}$sources

# The kit's timing blocks give one known message, which is harmless here
# because the models have no delays.
foreach line [split [string trim [read_text $out/compile.log]] \n] {
  if {$line ne "" && ![regexp {asap7sc7p5t_SEQ_RVT_\w+\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$} $line]} {
    fail "iverilog: $line"
  }
}
set compiled [clock seconds]

run $out/simulation.log timeout $timeout vvp -n $out/scan_shift.vvp +chains=$out/chains.txt
set finished [clock seconds]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set passed 0
set failed 0
set done   0
foreach line [split [string trim [read_text $out/simulation.log]] \n] {
  if {[string match "PASS  chain *" $line]} {
    incr passed
    puts $line
  } elseif {[string match "FAIL  *" $line]} {
    incr failed
    puts $line
  } elseif {[regexp {^DONE  (\d+) chains, (\d+) failed$} $line -> count failures]} {
    set done 1
  } elseif {![regexp {: \$finish called at \d+ } $line]} {
    incr failed
    puts "FAIL  output     unexpected simulator line: $line"
  }
}
if {!$done || $passed + $failed < $width} {
  fail "the simulation stopped early, see $out/simulation.log"
}

set tile_text [expr {$level eq "xrf_top" ? ", tiles as [expr {$tiles eq "model" ? "shift registers" : "netlists"}]" : ""}]
puts [format "%s: %d chains, %d failed, %d cycles%s, netlists and compile %d s, simulation %d s" \
        $level $width $failed $cycles $tile_text [expr {$compiled - $started}] [expr {$finished - $compiled}]]
exit [expr {$failed > 0}]
